Flow6: make signoff from a clean clone
======================================

Flow6 is ``make signoff BUILD=build/flow NUM_CORES=11 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 6250b33 with an empty work folder (a link to /var/cache). It carries the
frozen RTL, the synthesis of flow4, the committed tie grouping, and the ECO stage of two
rounds with the round script of that commit: setup repair aimed 0.15 ns above zero, no pin
swaps, and Steiner estimates for the nets that repair_timing changes. Before sign-off began,
the clone was brought to commit ba9c66b, which changes no stamped input of the flow (the
pending list, the bench's new tests, the views rule and records).

Build
-----

=================== ======= =============================================================
Stage               Done at Result
=================== ======= =============================================================
synthesis           16:35   start 16:33
placement           16:47
clock tree          16:54
global route        17:16   0 overflow, 8,501,875 um
detailed route      18:00   0 violations
GDS                 18:07   1 h 34 min from the start
ECO round 1         18:48   587 cells changed, 686 nets rerouted
ECO round 2         19:18   73 cells changed, 74 nets rerouted
=================== ======= =============================================================

Sign-off on each block
----------------------

=============== ========== =========== ========== ========= ===========================
Block           Setup (ns) Endpoints   Hold (ns)  Port skew Other misses
=============== ========== =========== ========== ========= ===========================
routed (base)   -1.387     365         -0.082     0.586     27 slew, 16 cap, 17 clock
                                                            slew pins, 2 port buffers
round 1 (eco)   -0.173     38          -0.028     0.566     1 slew, 1 cap, 1 clock slew
round 2 (eco2)  -0.496     33          -0.001     0.564     none
=============== ========== =========== ========== ========= ===========================

The first round's own timer ended at -0.110 ns and sign-off read -0.173 ns; the second
round's timer ended at -0.152 ns and sign-off read -0.496 ns. The worst path of the final
block runs from ``u_turbo.u_schedule.siso_enable`` to ``u_turbo.u_siso.forward_metric[60]``
through the synchronous clear of the forward metrics:

.. code-block:: text

     6   82.5405    0.0774    0.1058    6.6530 ^ _180411_/Y (sg13g2_inv_16)
     3  210.9168    0.6746    0.5705    7.2235 ^ place31247/X (sg13g2_buf_2)
     2  141.5118    0.8968    0.9494    8.1729 ^ fanout43496/X (sg13g2_buf_1)
     8  234.2494    1.4636    1.3618    9.5348 ^ fanout44015/X (sg13g2_buf_1)
     8   57.0372    0.2104    0.6543   10.1890 ^ place31246/X (sg13g2_buf_2)
                                       -0.4956   slack (VIOLATED)

``fanout43496`` is not in the routed block: the first round's repair_design added it, and
the second round's added ``fanout44015``, both as sg13g2_buf_1. repair_design runs before
the round switched to Steiner estimates, so it saw its new nets with no parasitics at all
(EST-0027) and chose the smallest buffer for 141 and 234 fF of routed load. Commit 9856b5f
moves the switch ahead of repair_design; that round script has not yet run.

The port skew miss stands from the routed block on, with 21 of 90 port registers of clk_core
more than 0.5 ns from their mean. The latest is ``u_input_buffer.beat_data[1][1]`` (4.736 ns
against a mean of 4.172 ns). On the first round's block its clock runs through a delay chain
of the tree in which three of the last four buffers drive 0.22 to 0.32 pF, then a leaf
buffer and the clock gate of the beat registers. The ECO stage has no step that moves a port
register's clock.

The whole sign-off run
----------------------

The run took 71 minutes at 11 threads (19:18 to 20:29), alone on the machine but for short
jobs, and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, design, bench, placement, size, structure, antenna, grid, crossings, coverage,
         equiv, macros, parasitics, electrical, corners, exceptions, constrained, sdc, gatesim,
         mutants, power, routing, ir, lvs, drc (3 of 3 items passed, 4266 s), goals
   OPEN  slack        setup/func/slow_1p08V_125C: -0.4956 ns; 33 of 26355 endpoints miss, by 7.166 ns in all
                      hold/func/fast_1p32V_m40C: -0.001137 ns; 1 of 26216 endpoints miss
   OPEN  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.56395 ns (at most 0.5); 21 of 90 port registers over
   OPEN  rtl          4417 of 12662 registers' next states differ from the RTL; 11 of 1718 macro inputs differ
   N/A   frozen, rebuilt, levels, faults, record (17 figures were written to runs/signoff.csv, not compared)
   SIGNOFF OPEN fec_decoder (not signed off): 26 passed; open: rtl, slack, clocks; not applicable: frozen,
         rebuilt, levels, faults, record

DRC notes that the kit's SRAMs are black boxes and that density was not checked. Figures:
118,344 placed cells, cell area 1,825,758 um2 (63.5% of the core), 6,469,693 um of wire,
111.4 mW, static drop 0.088%, coverage 99.1% of lines and 98.4% of branches, mutants 90%.

Own checks
----------

``make signoff`` then ran the project's own checks on the final block, all of which passed,
and ended at 20:48, 4 h 15 min after the start: the views for both corners from sign-off's
extraction, the loop report, the scan trace and shift through all 8 chains (TRACE PASS,
SCAN PASS, 335 s), the four-state reset check (RESET_X PASS) and the targets (PASSED: 0
targets missed or not measured). Clock arrival over every register and macro clock pin,
with the flow's extraction, and the recursion loops:

.. code-block:: text

   clock     corner   pins     min    mean     max    skew
   clk_apb   slow     199   0.981   1.022   1.086   0.105
   clk_core  slow   12669   3.598   4.062   5.015   1.417
   clk_apb   fast     199   0.426   0.441   0.469   0.044
   clk_core  fast   12669   1.604   1.792   2.267   0.663
   turbo_forward        slow    144    0.599     21     16
   turbo_acquisition    slow    144    0.658     28     19
   turbo_backward       slow    144    0.443     28     19
   turbo_recompute      slow    144    0.479     30     21
   ldpc_check_node_min  slow    120    4.004     10      6

The clk_core spread is wider than flow4's (1.097 ns at slow), from the same late branches
that set the port skew.

.. image:: route_flow6.png

A third round on flow6
----------------------

A third round was started from flow6's final block with sign-off's SPEF of it, at 6 and then
8 threads. The first three tries were: with the Steiner estimates switched on before repair_design (commit
9856b5f), the same with rebuffering off, and with the committed script of 6250b33. All three
stopped in repair_timing after about 12 iterations, at -0.205 ns in the round's timer:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 119 GRT-0703

The script of 6250b33 had run through flow4's third round and flow6's first two, so the
error comes with this block. GRT-0703 is raised where the incremental global router merges
the routes of two nets, which it does when repair_timing removes a buffer. A fourth try,
with the script of 6250b33 and ``repair_timing -skip_buffer_removal`` (now committed), ran
through at 8 threads in 34 minutes:

.. code-block:: text

       final |       0 |      18 |       29 |      0 |     0 |    +0.0% |   -0.255 | ...
   [INFO RSZ-0040] Inserted 29 buffers.
   [INFO RSZ-0051] Resized 18 instances: 15 up, 3 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: 50 cells new, moved, resized or removed; 48 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Sign-off on it (``--only parasitics,slack,electrical,clocks``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        setup/func/slow_1p08V_125C: -0.38765 ns, u_turbo.u_schedule.recompute_tap[1]$_DFF_PN0_/Q
                        to u_turbo.u_siso.recompute_branch[6]$_DFFE_PP_/D; 31 of 26355 endpoints miss, by 5.048 ns in all
   OPEN  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.56423 ns (at most 0.5)
   figures: setup_slack_ns=-0.38765 hold_slack_ns=0.02765

The round closed hold and took setup from -0.496 to -0.388 ns; its timer still read 0.13 ns
better than sign-off. The worst path is now the recompute branch path that flow4's rounds
also worked on. The variant eco3 is outside the Makefile's two rounds, and its other checks
were not run.

Surviving mutants
-----------------

The mutants check passed (2 of 2 items), with six survivors. Each was applied by hand to a
copy of the RTL and run through the bench, which passes on all six. A trace of every output
port in every cycle, over all 15 tests, matched the frozen RTL's for each mutant, while the
mutated signals themselves differ inside the design. From the RTL, each is equivalent at the
ports, so no port-level test can fail on it. These are arguments, not proofs, and the
survivors stay in the check's count. What was done with each afterwards, and which one was
proved, is in :doc:`mutants`.

======================================================= ==========================================
Mutant                                                  Why the ports cannot see it
======================================================= ==========================================
ldpc_decoder.sv:369, ``lane_enable`` stuck at 1         The lanes are clocked outside DECODE, but
                                                        every lane register that loads there needs
                                                        a valid token, and the rest are rewritten
                                                        before the next DECODE reads them
check_codec.sv:41, ``reduce_or`` stuck at 1 (lane 0     Bit 5 of the saved signs is overwritten by
``old_signs``)                                          the upper load before edge 5 is read
turbo_schedule.sv:676, ``backward_length - 5'd1``       The extra backward update lands after the
constant bit inverted                                   LLR unit has taken beta, and the next
                                                        window's init reloads the metric
ldpc_decoder.sv:198, ``start`` stuck at 1 for ``rate``  ``rate`` changes only in IDLE, where every
                                                        reader of it is idle; the start edge loads
                                                        the same value
turbo_schedule.sv:771, ``!hard`` stuck at 1             Two extra row reads in the last pass end
                                                        76 cycles before the pass does, and the
                                                        next codeword clears the row buffer
decoder_control.sv:102, ``dispatch`` inverted for       ``head_code`` one cycle before a dispatch
``start_code``                                          equals ``head_code`` at it, since two
                                                        dispatches are never adjacent
======================================================= ==========================================
