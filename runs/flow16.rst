Flow16
======

Flow16 is ``make signoff BUILD=build/flow NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 7688535, with an empty build folder, started at 16:22 on a machine with 15
cores. Its RTL, constraints and flow scripts are those of flow15 (:doc:`flow15`) but for
``flow/eco_limits.tcl``, which now takes from the timer's worst 1,000 pins of each check
every pin whose slack is under 1% of its limit, where flow15's took the timer's violator
list and missed a pin 0.49 fF over its limit. Scratch simulations (3 threads)
shared the machine for the first 15 minutes. Every stage up to the routed block printed
flow15's figures, and the machine ran each stage in about half of flow15's time.

Stages
------

=================== ======= =============================================================
Stage               Ended   Figures
=================== ======= =============================================================
synthesis           16:25   2,894,585 um2 of cells, as flow15
floorplan           16:26
placement           16:35   setup -0.019 ns (ideal clocks, slow, placement parasitics),
                            as flow15
clock tree          16:48   after repair setup -0.818 ns, hold +0.048 ns, as flow15
global route        17:06   no overflow; 159 hold buffers, as flow15
detailed route      17:39   no violations, antenna check clean, 7,139,039 um of wire
routed block        17:48   sign-off's reading (parasitics, slack, electrical, clocks):
                            setup -0.0463 ns on 5 endpoints, hold -0.0210 ns at fast on
                            4, 21 pins over the capacitance limit and 10 over the slew
                            limit at slow, 5 scan inputs without a port buffer; clocks
                            pass (as flow15)
ECO round 1         18:07   33 limit fixes (a ``sg13g2_buf_8`` after each of 18 drivers,
                            12 of them SRAM outputs, and 15 upsized drivers), 11 port
                            buffers, 197 cells new, moved, resized or removed, 220 nets
                            routed again; its timer: setup +0.163 ns, hold +0.048 ns
``eco``, sign-off   18:12   parasitics, slack, electrical and clocks pass: setup
                            +0.1579 ns, hold +0.0444 ns at fast
ECO rounds 2 and 3  18:16   copies of ``eco``, since its reading passed; the reading of
                            ``eco2`` repeated that of ``eco``
sign-off            19:13   SIGNOFF PASS, 28 checks pass, 6 not applicable; ``drc``
                            took 3,413 s and ``lvs`` 1,046 s
own checks          19:34   ``make views`` with its checks, the scan shift, the four-state
                            reset check and the target measurement pass; ``make
                            signoff`` ends with exit status 0
=================== ======= =============================================================

Sign-off
--------

The final block is ``eco3``, the block that round 1 made. Lines of sign-off's report:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 291 s
   PASS  electrical   19 of 19 items passed, 284 s
   PASS  clocks       16 of 16 items passed, 421 s
   PASS  drc          3 of 3 items passed, 3413 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... bench_ldpc_cycles_per_codeword=10433 bench_turbo_cycles_per_codeword=17877
   synth_cells=2.1677e+05 die_area_um2=3.8454e+06 core_area_um2=3.7605e+06
   cell_area_um2=1.9546e+06 wire_length_um=7.1426e+06 power_mw=108.51 period_ns=7.272
   setup_slack_ns=0.15792 hold_slack_ns=0.044377 timed_endpoints=62720 ...
   SIGNOFF PASS fec_decoder: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` does not apply in a clone outside the project's workspace, because the locked
limits that it compares lie outside the repository. ``signoff run signoff/fec_decoder.toml
--only lock`` in the project's workspace passed (2 of 2 items) on the same
``signoff/fec_decoder.limits.toml``.

Sign-off's ``rtl`` check rests 18 of 45,839 compare points on 20,000 random cycles, as its
note says, and ``drc`` notes that density was not checked. Its ``mutants`` check passed at
27 of 30 (control logic 15 of 20) with eight survivors, the ones listed in :doc:`mutants`.

.. image:: route_flow16.png

The picture is flow16's final block, ``eco3`` (``make picture-routed``).

The project's own checks
------------------------

.. code-block:: text

   func  slow  endpoints 62561, sign-off 62561, largest difference 0.0011 ns, 0 apart by more than 0.002 ns
   shift fast  endpoints 61066, sign-off 61066, largest difference 0.0015 ns, 0 apart by more than 0.002 ns
   check_layout_views: pass
   turbo_recompute      slow    144    0.217     27     21  (the worst recursion loop)
   SCAN PASS          (8 chains: 2,049, 2,048, 2,048, 2,049, 2,048, 2,048, 2,048 on clk_core, 199 on clk_apb)
   RESET_X PASS (generic and gate netlists)
   OPEN utilization/start: 0.6068 in 3_1_place_gp_skip_io.odb ... (pending row targets/utilization/start)
   info aims: clk_core latest pin 2.853 ns against at most 2.5 (missed), register skew 1.062 ns against at most 0.35 (missed)
   PASSED: 0 targets missed or not measured, 1 open in the pending list

Every recursion loop has positive slack at both corners with sign-off's extraction, the least
being the turbo recompute loop at +0.217 ns at slow (flow12: turbo_backward, +0.221 ns).

Clock insertion
---------------

``scripts/measure_targets.tcl`` reads clk_core from 1.773 to 2.853 ns at slow over 14,345
register and SRAM clock pins with the flow's extraction, against 1.678 to 2.594 ns on flow12's
block of the earlier RTL. A scratch OpenSTA session on the same database and extraction (slow
corner, functional mode, derates off, the script not committed) sorted the pins by arrival:

=========== ==========
Share       Arrival by
=========== ==========
50%         2.070 ns
90%         2.225 ns
98%         2.324 ns
99%         2.374 ns
99.9%       2.608 ns
=========== ==========

The 15 latest pins (2.651 to 2.853 ns) lie between x 279 and 373 um, round the channel
between the input banks: two of the input banks' read registers on ``clknet_core_tap12_4``,
and LDPC registers on gated leaf nets, one each of lanes 0 and 2 and eleven of lane 1
(``updated`` and ``updated_late``, on ``clknet_core_gate_715`` to ``clknet_core_gate_719``),
the latest four (2.853 ns) on ``clknet_core_gate_719``. The clock-tree
aims stay missed (pending row ``clock_tree_aims``), and no tree change was tried
on this RTL.

Antennas at the SRAM pins
-------------------------

A later reading of this block's GDS with the kit's antenna rules, a diode or driver counted
only from the metal that joins it, found ``u_post0.u_macro/A_ADDR[6]`` (net ``net33577``) at
232 on Metal4 against 200. Sign-off's antenna check, which sees an SRAM only through its LEF,
passed it, so this block is not fit for hand-off. :doc:`flow17` is the same RTL with a diode
at every SRAM pin.
