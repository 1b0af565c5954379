Flow7: make signoff from a clean clone, release 1.0
===================================================

Flow7 is ``make signoff BUILD=build/flow NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 41add64 with an empty work folder (a link to /var/cache). It carries the frozen RTL,
the synthesis that keeps register names and encoding (commit 6069b84), the fixed outline, and
an ECO round that estimates changed nets from Steiner trees from before repair_design on and
removes no buffers. Commit 41add64 had three ECO rounds. Once sign-off had extracted and judged
the second round's block, the make was stopped, the clone was brought to commit c54fecf (two
rounds, the hand-off views and checks, the reset check on the gate netlist, and an empty
pending list; no stamped input of the flow changes), and ``make signoff`` was started again.
It found every stage up to the second round done and went on to sign-off and the project's
own checks. The release commit carries the same flow and adds only this record and documents.

Build
-----

=================== ======= =============================================================
Stage               Done at Result
=================== ======= =============================================================
synthesis           22:00   start 21:57
placement           22:12   placed timing: setup -0.014 ns, hold -0.538 ns (unrepaired)
clock tree          22:21   flow: setup -0.037 ns, hold +0.046 ns
global route        22:43   0 overflow; 1,283 setup endpoints repaired to -0.091 ns
detailed route      23:38   0 violations
GDS                 23:46   1 h 49 min from the start
ECO round 1         00:43   396 cells changed, 435 nets rerouted
ECO round 2         01:22   16 cells changed, 20 nets rerouted
sign-off            02:59   SIGNOFF PASS, 86 minutes at 8 threads (restart at 01:33)
own checks          03:22   all pass; 5 h 23 min of make in all
=================== ======= =============================================================

Sign-off on each block
----------------------

The ECO stage's extraction of each block (``signoff run --only parasitics,slack,electrical,clocks``):

=============== ========== =========== ========== ========= ===============================
Block           Setup (ns) Endpoints   Hold (ns)  Port skew Other misses
=============== ========== =========== ========== ========= ===============================
routed (base)   -0.346     3           -0.190     0.292     2 slew, 13 cap, 6 clock slew
                                                            pins, 3 port buffers
round 1 (eco)   -0.037     6           -0.007     0.475     none
round 2 (eco2)  +0.154     0           +0.047     0.475     none
=============== ========== =========== ========== ========= ===============================

The routed block came much closer to sign-off than flow6's (-1.387 ns on 365 endpoints). Its
worst path ended on a clock gate's enable through one sg13g2_nor2b_1 that drove 289 fF of
routed wire at a slew of 3.64 ns; the first round's capacitance step buffered it. The hold
misses at the fast corner were scan paths into port registers. The second round's own timer
ended at +0.153 ns of setup and +0.050 ns of hold, and sign-off read +0.154 and +0.047 ns, so
the Steiner estimates from before repair_design closed the gap that flow6's rounds had.

The whole sign-off run
----------------------

The run took 86 minutes at 8 threads (01:33 to 02:59), beside a CI run and tree trials on
the same machine, and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, design, bench, placement, size, structure, coverage, antenna, crossings, grid,
         equiv, electrical, parasitics, macros, slack (39 of 39 items), corners, exceptions,
         clocks (16 of 16), constrained, sdc, power, routing, gatesim, ir, mutants,
         rtl (7 of 7 items passed, 1613 s), lvs, drc (3 of 3 items passed, 4931 s), goals
   N/A   frozen, rebuilt, levels, faults, record (17 figures were written to runs/signoff.csv)
   SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the final block: 117,220 placed cells (93,372 logic cells by sign-off's count),
cell area 1,818,883 um2 (63.4% of the core), 6,413,455 um of wire on Metal2 to Metal5, setup
+0.154 ns at the slow corner and hold +0.047 ns at the fast corner over 56,351 timed
endpoints, clk_core latency 4.138 ns at slow (skew 0.811 ns, port skew 0.475 ns against 0.5),
clock slew 129.6 ps at most, 111.1 mW, static drop 0.067% (0.80 mV), coverage 99.1% of
lines and 98.4% of branches, mutants 90% (control logic 85%), and the bench's 10,429 and
17,877 cycles a codeword.

Notes that sign-off printed, which say what its checks left out: the SRAMs are black boxes
in DRC and LVS, density was not checked, rtl and equiv compare with scan_en and scan_mode at
0 and leave the scan outputs out, 20 of 40,976 compare points of rtl rest on 20,000 random
cycles (``u_turbo.u_siso.u_llr.into``), the power figure leaves glitches out, and the
router's checker skips some LEF58_ENCLOSURE rules. The six mutant survivors are those of
flow6 (``runs/mutants.rst``).

Misses of the clock-tree aims
-----------------------------

The block is signed off with the stock tree of the flow at 41add64: clk_core arrives at
4.138 ns on average at the slow corner, with a spread of 0.811 ns over its register and SRAM
clock pins and 0.475 ns over its port registers. The closure aims of at most 2.5 ns of
insertion and 0.35 ns of register spread are not met by this block. The own trunk and the
one-gate RTL that aim at them came after this run (``runs/cts_trunk.rst``) and have not been
through routing.

Own checks
----------

``make signoff`` then ran the project's own checks on the final block, all of which passed,
and ended at 03:22. The two invocations of make took 3 h 34 min and 1 h 49 min.

- ``make views``: GDS, LEF, Liberty and SPEF at both corners, netlists, one SDC a mode, the scan
  chain record and the loop report, from sign-off's extraction. The layout check passed
  (``check_layout_views: pass``), and each shipped SDC, read in OpenSTA with the views, gave
  sign-off's worst slacks and every endpoint's slack within 1 ps at both corners in both modes.
- Scan trace and shift through all 8 chains (12,930 flops): TRACE PASS, SCAN PASS, 373 s.
- Four-state reset check: RESET_X PASS on the generic and the gate netlist.
- Targets: PASSED, 0 targets missed or not measured.

Clock arrival over every register and macro clock pin, with the flow's extraction, and the
recursion loops with sign-off's extraction:

.. code-block:: text

   clock     corner   pins     min    mean     max    skew
   clk_apb   slow     199   0.978   1.012   1.085   0.107
   clk_core  slow   12738   3.685   4.024   4.493   0.808
   clk_apb   fast     199   0.424   0.435   0.470   0.046
   clk_core  fast   12738   1.637   1.777   2.025   0.388
   turbo_forward        slow    144    0.458     30     21
   turbo_acquisition    slow    144    0.279     22     18
   turbo_backward       slow    144    0.296     21     19
   turbo_recompute      slow    144    0.224     29     18
   ldpc_check_node_min  slow    120    3.748      9      6

.. image:: route_flow7.png

Release run
-----------

``signoff run signoff/fec_decoder.toml --release`` ran on the same block from 03:00 to 04:05,
with 4 threads and its own output folder, beside the own checks and a CI run:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fec_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
