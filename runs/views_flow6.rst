Hand-off views on flow6 and flow7
=================================

``make views`` and ``make bad-views`` ran on flow6's block after its third ECO round
(``eco3``) with sign-off's extraction of that block (``signoff run --only
parasitics,slack,electrical,clocks``, the run that measured setup -0.388 ns). The work folder
held links to flow6's results and to that sign-off run, and the runs used 2 threads. ``make
views`` took 12 min 48 s.

Netlist and SPEF
----------------

The views had shipped the flow's ``6_final.v``, which leaves out the antenna diodes. Sign-off's
SPEF names their pins, so OpenSTA warned on reading it with that netlist::

   Warning 1648: ... slow_1p08V_125C.spef line 4539282, instance ANTENNA_103:A not found.
   Warning 1650: ... slow_1p08V_125C.spef line 4539289, net ANTENNA_103 not found.

and left 13 drivers partly unannotated. ``flow/views.tcl`` now writes the netlist from the
final block, without only the cells that have no signal pin, and a second one with supply
connections. With it the SPEF reads without a warning, and the 995 drivers that stay
unannotated drive nothing (958 ``clkload*`` cells of the clock tree, the 21 unread
``apb_wdata`` bits and 16 unused SRAM outputs).

Shipped constraints
-------------------

The project's SDC sources the sign-off command's ``sdc.tcl`` and places every port delay at the
register nearest the mean clock arrival, found in the session. ``flow/views_sdc.tcl`` runs it
on the final block with both corners loaded and writes each mode again with literal figures,
the reference registers by name and the comments that go with each constraint. With both
corners loaded, one register serves both, where sign-off's sessions choose one a corner:

============ ======================================== ==================== =================
Clock        Reference register (clock pin)           Slow: arrival, mean  Fast: arrival, mean
============ ======================================== ==================== =================
``clk_core`` ``u_turbo.u_output.buffer[9][6]``        4.164, 4.171 ns      1.751, 1.743 ns
``clk_apb``  ``u_apb_registers.length_errors[8]``     1.048, 1.048 ns      0.430, 0.430 ns
============ ======================================== ==================== =================

``scripts/check_views_sdc.tcl`` read each file in ``sta`` with the views alone:

====== ====== ========== ========= ========= ========== =========
Mode   Corner Setup (ns) Hold (ns) Endpoints Largest    Tolerance
                                             difference
====== ====== ========== ========= ========= ========== =========
func   slow   -0.3876    0.1362    55,857    0.0080 ns  0.009 ns
func   fast   2.5327     0.0277    55,857    0.0090 ns  0.010 ns
shift  slow   24.1188    0.1362    54,314    0.0080 ns  0.009 ns
shift  fast   27.7252    0.0276    54,314    0.0090 ns  0.010 ns
====== ====== ========== ========= ========= ========== =========

Sign-off's figures are the same within 0.1 ps, except fast setup in func (2.5418 ns), whose
worst path is a port path and moves with the reference register. Of the 55,857 endpoints at the fast corner,
55,503 had the same slack, 151 differed by under 1 ps (``clk_apb`` paths) and 203 by 8 to 9 ps
(``clk_core`` port paths). All four checks passed, each with every file read without a warning.

``make bad-views`` raised ``sym_*`` from 2.9 to 3.0 ns in a copy of the functional SDC. The
worst setup and hold slacks did not move (-0.3876 and 0.1362 ns), and the check failed only
on the endpoint comparison (51 endpoints apart, by up to 0.108 ns). A copy that names
``sym_end`` for ``sym_last`` failed on two ``Warning 366`` lines and on 4 endpoints that lost
their constraint. A copy whose ``clk_core`` delays count from the reset synchronizer's
second stage, 210.5 ps later than sign-off's reference register at the slow corner, failed on
that distance and on 97 endpoints.

Layout and abstract
-------------------

``scripts/check_layout_views.py`` found the kit's geometry in all three SRAMs, with XOR of
each SRAM cell against the kit's own GDS empty on all 27 layers. The merged cells are not the
kit's cells, though. The three SRAM GDS files share subcell names (bit cells, taps, their
periphery) with different content, such as via cells of other names. The GDS merge reads each
file into one layout, which adds every version of a shared cell to it, so a shared cell holds
all three versions on top of each other: 7,797 repeated shapes and instances below the
256x32 and 256x48 macros, and 7,406 below the 256x64. Sign-off's DRC treats the SRAMs as black
boxes, and its LVS found no macro that differs from its own GDS. The geometry is unchanged, so
the shipped file stays the one that sign-off checked. The four cells that stay empty are empty
in the kit's files too.

The abstract has all 169 signal pins (103 on Metal2 on the north edge, 66 on Metal3 on the
west and east edges), VDD on 44 and VSS on 45 TopMetal1 shapes, and blockages on Metal1 to
TopMetal1. ``write_abstract_lef`` writes the supply pins itself. ``make bad-views`` emptied the
256x32 SRAM in a copy of the GDS and removed VDD from a copy of the LEF, and the check failed
on each.

A top-level trial outside the repository placed the abstract in a 2600 x 2100 um die with
TopMetal2 straps 5 um wide at a pitch of 60 um, and joined them to the block by a macro grid
with ``add_pdn_connect`` alone. ``pdngen`` put 1,232 vias on VDD and 1,276 on VSS, and none on
the 1.64 um VSS strap, which is narrower than a TopVia2 with its enclosure::

   [WARNING PDN-0110] No via inserted between TopMetal1 and TopMetal2 at (978.8200, 1773.1900) - (980.4600, 1774.5600) on VSS

Flow7's routed block
--------------------

The same runs followed on flow7's routed block before its ECO rounds (``base``), with
``signoff_base``, the run of record's own extraction and timing of it. ``make views`` took
13 min 22 s. The reference registers were ``u_turbo.u_siso.u_buffer.entry[2][520]`` for
``clk_core`` (4.143 ns at slow, 1.725 ns at fast) and ``u_apb_registers.codewords[12]`` for
``clk_apb``, each within 1 ps of the mean at both corners and of sign-off's own.

====== ====== ========== ========= ========= ========== =========
Mode   Corner Setup (ns) Hold (ns) Endpoints Largest    Tolerance
                                             difference
====== ====== ========== ========= ========= ========== =========
func   slow   -0.3456    -0.1334   56,197    0.0004 ns  0.001 ns
func   fast   2.7405     -0.1905   56,197    0.0008 ns  0.002 ns
shift  slow   24.4209    -0.1334   54,633    0.0004 ns  0.001 ns
shift  fast   27.8362    -0.1905   54,633    0.0008 ns  0.002 ns
====== ====== ========== ========= ========= ========== =========

Every worst slack was within 0.7 ps of sign-off's. The layout check passed as on flow6, and
``make bad-views`` caught all five faults: 49 endpoints apart for the changed budget, and a
reference register 258.7 ps from sign-off's.

On flow7's final block (``eco2``, with ``signoff_eco2``, the ECO stage's extraction and timing
of that block) ``make views`` took 13 min 31 s and passed every check. The reference registers
were ``u_turbo.u_siso.u_buffer.entry[2][500]`` and ``u_apb_registers.codewords[11]``, within
1 ps of the mean at both corners.

====== ====== ========== ========= ========= ==========
Mode   Corner Setup (ns) Hold (ns) Endpoints Largest
                                             difference
====== ====== ========== ========= ========= ==========
func   slow   0.1536     0.0830    56,197    0.0005 ns
func   fast   2.6433     0.0470    56,197    0.0007 ns
shift  slow   24.4185    0.0832    54,633    0.0005 ns
shift  fast   27.8346    0.0470    54,633    0.0007 ns
====== ====== ========== ========= ========= ==========

``make bad-views`` caught all five faults on it (49 endpoints apart for the changed budget, a
reference register 264.4 ps from sign-off's). ``make views`` printed the insertion of that
block::

   views: clk_core insertion at slow_1p08V_125C from the clock pin: mean 3.899 ns, flip-flops 3.563 to 4.375 ns
   views: clk_apb insertion at slow_1p08V_125C from the clock pin: mean 0.895 ns, flip-flops 0.857 to 0.966 ns
   views: clk_core insertion at fast_1p32V_m40C from the clock pin: mean 1.659 ns, flip-flops 1.516 to 1.900 ns
   views: clk_apb insertion at fast_1p32V_m40C from the clock pin: mean 0.381 ns, flip-flops 0.372 to 0.417 ns

Not run
-------

Flow7's ``eco2`` is the final block since the ECO stage went back to two rounds, but these
views used the ECO stage's sign-off run of it (``signoff_eco2``), not the full sign-off run of
record, which had not ended. An earlier third round of flow7 had stopped with ``make[1]: *** wait: No
child processes.`` before it wrote ``eco3``. The timing models were read by OpenSTA without a
warning, but not compared with the block in a chip-level session.
