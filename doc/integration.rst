Integration
===========

``fec_decoder`` is placed in the chip as a hard macro between the frame synchronizer (west) and
the frame processor (east), with its APB, scan, clock and reset pins on the north edge. Its
function at the ports is given in :doc:`interface`, and its size and macro arrangement in
:doc:`specification`. The outline is 2235.84 x 1719.90 um.

Release 1.0 of the block is signed off, and these notes give its figures, each with the run
that made it. Those of the clocks and port timing come from flow7's final block (``eco2``),
the block of release 1.0, with the extraction
and timing that sign-off made of it at the end of the ECO stage, which the full sign-off run of
``make signoff`` repeated with equal slacks.

Hand-off views
--------------

``make views`` writes the views from the final block (the flow variant ``eco3``, after the
third ECO round; ``eco2`` in release 1.0) into ``views/`` of the flow's work folder (``build/flow/views/`` by default).
It reads sign-off's extraction of that block at each corner, so it runs after ``signoff``, as
``make signoff`` does.

=============================== ================================================================
File                            Content
=============================== ================================================================
``fec_decoder.gds``             Layout, with the layouts of the standard cells and SRAMs merged
``fec_decoder.lef``             Abstract: pins, the TopMetal1 supply pins, and blockages on every
                                layer up to TopMetal1
``fec_decoder.v``               Final netlist, without cells that have no signal pin (fill,
                                decap, tap), with the antenna diodes
``fec_decoder_power.v``         The same netlist with supply connections, for LVS of the chip
``fec_decoder_slow.lib``        Timing model at ``slow_1p08V_125C``
``fec_decoder_fast.lib``        Timing model at ``fast_1p32V_m40C``
``fec_decoder_slow.spef``       Sign-off's extraction at the slow corner (maximum RC)
``fec_decoder_fast.spef``       Sign-off's extraction at the fast corner (minimum RC)
``fec_decoder_func.sdc``        Constraints of the functional mode
``fec_decoder_shift.sdc``       Constraints of the scan shift mode
``fec_decoder_scan_chains.txt`` Scan chains, one line a flip-flop: chain number and instance, in
                                order from ``scan_in``
``loop_report.txt``             Worst path, logic levels and setup slack of each recursion loop
                                at both corners
=============================== ================================================================

Each timing model is written in a session with only its own corner loaded, because with both
corners loaded the fast model would take the slow corner's clock-to-output. A model reads the
functional constraints without the input driving cell, which would otherwise be counted into
every arc from an input. Its clock pins carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, which give the insertion from the clock pin to the earliest and
latest flip-flop. Read one model at a time, for its own corner.

Each SDC is generated from the block's own constraints by ``flow/views_sdc.tcl``. It holds
every figure and object name literally and needs no other file. It is to be read with the
netlist, the Liberty of the standard cells and SRAMs of one corner, and the SPEF of that corner,
with propagated clocks (the file sets them). Recovery, removal and clock gating checks must be
enabled in the timer (in OpenSTA ``sta_recovery_removal_checks_enabled`` and
``sta_gated_clock_checks_enabled``). ``make views`` reads each file so in a plain OpenSTA
session at each corner (``scripts/check_views_sdc.tcl``). The file must read without a
warning, and the worst setup and hold slack, and the slack of every endpoint, must equal
sign-off's within 1 ps plus the shift described under Port timing, which must itself stay
under 20 ps (under 1 ps on flow7's ``eco2``, 9 ps on flow6's ``eco3``).

The block was timed, and its models written, with the standard-cell Liberty of the flow's
platform (``sg13g2_stdcell``, revision 0.1.3) and the SRAM Liberty of the kit. The kit's own
standard-cell Liberty on this machine is revision 0.1.4, whose delay tables differ, so the chip
must use the same revision as the block or time the block again with its own. The kit's
extraction rules have one corner, which sign-off scales to the slow and fast corners. There is
no model at the typical corner.

Pins
----

Every signal pin is a rectangle of 0.2 um in x by 1.0 um in y at the die edge, so it reaches
0.2 um into the block on the west and east edges and 1.0 um on the north edge. Positions are
the pin centres along the edge, counted from the die's south-west corner. They are the same on
flow6 and on flow7's placement.

========================================== ===== ========= ==== ===========================
Ports                                      Edge  Layer     Pins Position (um)
========================================== ===== ========= ==== ===========================
``sym_data[0]`` to ``[19]``                West  Metal3    20   y 162.96 to 595.14
``sym_last``, ``sym_valid``, ``sym_ready`` West  Metal3    3    y 617.82, 640.50, 663.60
``dec_status[0]`` to ``[7]``               East  Metal3    8    y 157.92 to 280.98
``dec_data[0]`` to ``[31]``                East  Metal3    32   y 298.62 to 843.78
``dec_last``, ``dec_valid``, ``dec_ready`` East  Metal3    3    y 861.42, 879.06, 896.70
``apb_sel``, ``apb_enable``, ``apb_write`` North Metal2    3    x 1249.44, 1257.60, 1265.76
``apb_addr[0]`` to ``[11]``                North Metal2    12   x 1273.92 to 1364.64
``apb_wdata[0]`` to ``[31]``               North Metal2    32   x 1372.80 to 1628.16
``apb_rdata[0]`` to ``[31]``               North Metal2    32   x 1636.32 to 1891.20
``apb_ready``, ``apb_slverr``              North Metal2    2    x 1899.36, 1907.52
``clk_apb``, ``rst_apb_n``                 North Metal2    2    x 1916.16, 1924.32
``clk_core``, ``rst_core_n``               North Metal2    2    x 1932.48, 1940.64
``scan_mode``, ``scan_en``                 North Metal2    2    x 1948.80, 1956.96
``scan_in[0]`` to ``[7]``                  North Metal2    8    x 1965.12 to 2022.72
``scan_out[0]`` to ``[7]``                 North Metal2    8    x 2031.36 to 2088.96
``VDD``, ``VSS``                           Top   TopMetal1 89   See Power
========================================== ===== ========= ==== ===========================

Bus bits run in index order, bit 0 at the lowest position. The spacing is 22.75 um on the west
edge, 17.59 um on the east edge and 8.16 to 8.25 um on the north edge. The abstract blocks
Metal1 to TopMetal1 over the block from y 10.71 um up, so the chip reaches each pin from
outside the die edge on the pin's own layer. TopMetal2 is free over the whole block.

Clocks
------

============= ========= ========= =====================================================
Clock         func      shift     Registers
============= ========= ========= =====================================================
``clk_core``  7.272 ns  40 ns     Symbol and decoded streams, and both decoders
``clk_apb``   20 ns     40 ns     APB
============= ========= ========= =====================================================

The two clocks are asynchronous, and the chip need not balance them or keep any phase between
them. Every crossing is inside the block. Each clock has one tree inside the block, whose
insertion the chip's tree must balance against. The table gives the insertion from the clock
pin to the flip-flops' clock pins (the SRAM clock pins aside) with an ideal edge at the pin, as
printed by ``make views``, and sign-off's mean arrival, which counts from a ``sg13g2_buf_4``
driving the pin. Flow7's ``eco2`` gave these.

============= ================= ========== ================ ================= =============
Clock         Corner            Mean       Flip-flops (ns)  Sign-off's mean   Pin load
============= ================= ========== ================ ================= =============
``clk_core``  slow_1p08V_125C   3.899 ns   3.563 to 4.375   4.138 ns          0.135 pF
``clk_core``  fast_1p32V_m40C   1.659 ns   1.516 to 1.900   1.727 ns          0.112 pF
``clk_apb``   slow_1p08V_125C   0.895 ns   0.857 to 0.966   1.037 ns          0.063 pF
``clk_apb``   fast_1p32V_m40C   0.381 ns   0.372 to 0.417   0.425 ns          0.056 pF
============= ================= ========== ================ ================= =============

The fast rows are estimates, because the SRAMs' clock pins load the tree with their -55 C
model there (see Estimates). The skew of ``clk_core`` over all its flip-flops is 0.811 ns at
the slow corner in sign-off's figure for that block. The registers of the stream ports lie
within 0.475 ns of the mean at the slow corner and 0.210 ns at the fast corner, against
sign-off's limit of 0.5 ns.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's flip-flops. The chip
therefore meets the budgets when the neighbour's registers are clocked at the block's mean
arrival: the chip's tree must reach ``clk_core`` at the block's pin earlier than the frame
synchronizer's and frame processor's registers by the mean insertion of the table above, at
both corners. A neighbour clocked later than the block's mean by some amount takes that amount
from an input budget and adds it to an output budget, and the reverse for hold. The timing
models carry the insertion to each port register in their arcs, so the chip's own timing with
the models needs no allowance of its own.

The internal budget is the period less the external delay and the 220 ps setup uncertainty.
The minimum external delay is 0 ns on all ports, and the hold uncertainty is 50 ps. The
shipped SDC names one reference register for each clock, the register nearest the mean arrival
at both corners (``u_turbo.u_siso.u_buffer.entry[2][500]`` for ``clk_core`` and
``u_apb_registers.codewords[11]`` for ``clk_apb`` on flow7's ``eco2``). Its arrival differs
from the mean by under 1 ps at both corners there. Sign-off takes the register nearest the
mean at each corner alone, so port paths in the shipped file can differ from sign-off's by the
difference between the two registers (up to 9 ps on flow6's ``eco3``, where no register lay
near the mean at both corners).

============================ ======= =========== ========== ============== ========= =======
Ports                        Mode    Clock       External   Internal       Driver    Load
============================ ======= =========== ========== ============== ========= =======
``sym_*`` in and out         both    clk_core    2.9 ns     4.152 ns       buf_4     10 fF
``dec_*`` in and out         both    clk_core    3.3 ns     3.752 ns       buf_4     40 fF
``apb_*`` in and out         both    clk_apb     10 ns      9.78 ns        buf_4     20 fF
``scan_*`` in and out        shift   per chain   10 ns      29.78 ns       buf_4     20 fF
============================ ======= =========== ========== ============== ========= =======

The internal budgets are those of the functional periods. In the shift mode the stream and APB
ports keep their external delays at the 40 ns period. The driver is the kit's
``sg13g2_buf_4``, also on the clock and reset pins. The reset pins are asynchronous and have no
port budget. In the block, paths from them are bounded to one ``clk_core`` period without clock
latency.

Power
-----

The supply pins are the block's TopMetal1 straps, running north to south over the whole core
height (y 10.71 um to 1709.19 um): 44 VDD straps and 44 VSS straps, 2.2 um wide, alternating
at 25.2 um, so that straps of one net lie 50.4 um apart. The first, a VSS strap, starts at
x 22.58 um, and the last, a VDD strap, at x 2214.98 um. One more VSS strap, 1.64 um wide, runs
from y 1583.19 um to 1708.78 um at x 798.82 um. The straps are the same on flow6 and on flow7's
placement. The chip must feed them from TopMetal2 straps that cross them, with TopVia2 at the
crossings. In OpenROAD this is a macro grid over the block's instance with only
``add_pdn_connect`` between TopMetal1 and TopMetal2.
A TopVia2 needs 1.9 um of TopMetal1 (a 0.9 um cut with 0.5 um enclosure), so the 1.64 um VSS
strap takes none. It is joined to the others inside the block. The block uses no TopMetal2.

The specification allows a static drop of 3% on each rail. The block's own drop is counted from
its TopMetal1 pins, with every pin shape held at the supply, at the workload's power at the
typical corner. On flow7's final block (``eco2``), in the sign-off run of release 1.0, it was
0.060% (0.72 mV) on VDD and 0.067% (0.80 mV) on VSS, both estimates (see Estimates). The block
thus leaves 2.93% of each rail to the chip, from the
chip's supply to the block's TopMetal1 pins. Note that the block's sign-off limit counts the
whole 3% at the block's level, so it does not hold the block to its share.

Scan
----

``scan_mode`` and ``scan_en`` must be held at 0 in functional use. In test, ``scan_mode`` is 1,
the reset pins act directly on the flip-flops past the synchronizers, and both clocks are
driven at 25 MHz. ``scan_en`` is 1 while shifting, which also opens every clock gate, and 0 for
capture. The reset pins must be held high while shifting.

============ ======================= ============== =========================================
Chain        Ports                   Clock          Flip-flops (flow7's stitching)
============ ======================= ============== =========================================
0 to 6       ``scan_in[n]``,         ``clk_core``   1,819 each in chains 0, 1, 2, 4 and 5;
             ``scan_out[n]``                        1,818 each in chains 3 and 6
7            ``scan_in[7]``,         ``clk_apb``    199
             ``scan_out[7]``
============ ======================= ============== =========================================

``fec_decoder_scan_chains.txt`` lists each chain in order. The SRAMs are on no chain, and their
BIST ports are tied off inside the block. ``tb/scan/run_scan.sh`` shifts a pattern through
every chain of the final netlist and checks that it leaves after exactly the chain's length.
It stubs the SRAMs with models whose read data is unknown, so it covers shift only and not
capture from an SRAM.

Resets
------

Both resets are active low, asserted asynchronously and released inside the block through
two-stage synchronizers. They may be asserted and released in any order, and each may be
asserted alone. Each reset must be held low for at least two cycles of both clocks, with both
clocks running, because each domain also clears its side of the handshakes on the other
domain's reset.

While ``rst_core_n`` is low, the core drops its codewords and lowers ``sym_ready`` and
``dec_valid``, and the APB registers keep their values. While ``rst_apb_n`` is low, CONFIG
returns to its reset value and ``apb_ready`` is low, and codewords in the core finish under
their configuration. After either reset ends, ``sym_ready`` stays low until the core holds a
full copy of CONFIG, and an APB access waits with ``apb_ready`` low for at most four
``clk_apb`` cycles after ``rst_apb_n`` rises. The full outcome of each reset is given in
:doc:`interface` (Clock domains and resets).

Estimates
---------

The following figures rest on a view of the SRAMs other than a characterized one at the
corner in question, and are estimates:

- Timing at the fast corner uses the SRAMs' ``fast_1p32V_m55C`` models, because the kit has no
  SRAM model at -40 C. This covers the fast timing model and the fast-corner slacks.
- The static drop and the power take the SRAMs' currents from their typical models, at the
  supply pins of their abstract. The SRAMs' inner supply grid is not part of the analysis.
- Timing inside the SRAMs comes from their Liberty models, which are not extracted from their
  layout.
