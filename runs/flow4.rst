Flow4: the frozen RTL rebuilt, with sign-off's wire RC at the slow corner and an ECO round
==========================================================================================

Flow4 is the frozen RTL (545956d) built from an empty work folder with the flow of commit
3ab4113, ``make gds BUILD=build/flow4 NUM_CORES=12``, in 1 h 25 min to GDS. Against flow3 it
changes two things, both from flow3's sign-off misses:

- the slow corner's wires are estimated at 1.12 times the platform's nominal R and C, the
  maximum RC that sign-off times (``flow/parasitics.tcl``), and repair_design keeps 10%
  below the slew and capacitance limits;
- SRAM inputs on tie cells are grouped by their pins' places, four to a tie.

The ECO stage (``flow/eco.tcl``) was then written and tried on flow4's databases, and ran on
its routed block as the final variant ``eco``. The ECO stage's scripts are those of commit
906f11d.

Placement, clock tree and routing
---------------------------------

.. code-block:: text

   3_place   slow  setup wns  -0.015 ns  tns  -0.022 ns   hold wns  -0.540 ns (not repaired)
   3_place   fast  setup wns   3.082 ns  tns   0.000 ns   hold wns  -0.224 ns
   ties: 2 shared tie nets split among 1733 tie cells
   trim_delay_chains removed 77 delay buffers
   [INFO RSZ-0032] Inserted 579 hold buffers.
   4_cts     worst slack max -0.064
   4_cts     worst slack min 0.048
   Metal2          279023        169286           60.67%             0 /  0 /  0
   Metal3          508568        332409           65.36%             0 /  0 /  0
   Metal4          698478        172231           24.66%             0 /  0 /  0
   Metal5          854510        214208           25.07%             0 /  0 /  0
   repair at global route: WNS -1.587 ns (a clock gate's enable) to +0.001 ns, 450 buffers,
     675 resized cells, 537 hold buffers, 1,268 s
   [INFO GRT-0012] Found 120 antenna violations.  ... Found 0 antenna violations.
   detailed route: 28898 -> 5810 -> ... -> 0 violations, 2,136 s at 12 threads
   [INFO GRT-0015] Inserted 27 diodes.   [INFO ANT-0002] Found 0 net violations.
   Design area 2379949 um^2 63% utilization.

With the scaled wires, placement reads 12 ps better than flow3 and the tree 53 ps worse
(-0.064 against -0.011 ns); hold repair after the tree took 579 buffers instead of 1,258.
Global routing has no overflow.

The routed block before the ECO round
-------------------------------------

``signoff run ... -D variant=base --only parasitics,slack,electrical,clocks`` (the first
step of ``make eco``) on the routed block:

.. code-block:: text

   PASS  parasitics
   OPEN  slack   setup/func/slow_1p08V_125C: -1.0322 ns, u_ldpc.u_copy.land_bank$_DFF_P_/Q to
                   u_ldpc.u_copy.buffer[1][86]$_DFFE_PP_/D; 290 of 26355 endpoints miss, by 93.12 ns in all
                 hold/func/slow_1p08V_125C: -0.11359 ns, ... to u_post0.u_macro/A_DIN[63]; 12 miss
                 hold/func/typ_1p20V_25C: -0.066118 ns, ... to u_input1.u_macro/A_DIN[36]; 18 miss
                 hold/func/fast_1p32V_m40C: -0.073369 ns, ... to u_input0.rdata[23]$_DFF_P_/SCD; 166 miss
   OPEN  clocks  slew/func/typ_1p20V_25C: 257.56 ps (at most 150), u_input_buffer.hold_end[0]$_DFFE_PN0P_/CLK;
                   13 of 12861 pins over
   OPEN  electrical  slew/func/slow_1p08V_125C: 32 pins over; worst _288078_/A 3.006 ns (at most 2.507)
                     capacitance/func/slow_1p08V_125C: 12 pins over; worst place36227/X 356 fF (at most 300)
                     port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The flow's repair at global route had ended at +0.001 ns, so the global router's estimate
still missed what extraction found even with the scaled RC. The worst path shows why:
``sg13g2_buf_1`` cells from the placement repair drive 256 and 356 fF with 1.6 and 2.2 ns of
slew on the select of u_ldpc.u_copy's wide buffer. The clock slew misses are leaf nets of a
gated clock in u_input_buffer whose flops spread over 200 um (a sg13g2_buf_8 at y = 830 um,
five of its seven flops at 645 to 675 um). ``scan_in[0]`` lost its port buffer: the scan
chains are stitched after the flow buffers its ports, and six scan inputs met a flop's scan
pin directly on the clock-tree database.

The ECO round
-------------

The round reads sign-off's SPEF of each corner, so its starting point is sign-off's own:

.. code-block:: text

   eco: ties: 17 tie nets gave up 68 SRAM pins to 27 new tie cells; 17 ties removed
   eco: before the round (the tie groups already changed)
   worst slack max -1.032
   worst slack min -0.114
   tns max -93.122
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0036] Found 23 capacitance violations.
   [INFO RSZ-0038] Inserted 16 buffers in 40 nets.
   eco: clock slew: sg13g2_buf_8 at (144.6, 663.5) for 5 pins of clknet_3_0__leaf__180140_ (sg13g2_buf_8)
   eco: clock slew fixes: 6; pins still over 135 ps at typical: 0
   eco: port buffers added: 6
   setup repair:  -1.032 -> +0.050 ns (16 resized cells, 5 pin swaps)
   hold repair:   -0.114 -> +0.050 ns (460 hold buffers)
   eco: ... 552 nets to route again
   detailed route: 6353 -> 4632 -> 4619 -> 2 -> 1 -> 1 -> 0 violations
   [INFO ANT-0002] Found 2 net violations.  [INFO GRT-0015] Inserted 2 diodes.
   detailed route: 28 -> 1 -> 0 violations;  [INFO ANT-0002] Found 0 net violations.

This first run of the round stopped at its last steps (filler placement) without writing its
database: ``flow/eco.tcl`` had been edited while the round ran, and OpenROAD reads a script
as it goes, so it met a line cut in half. The round was run again from the same routed
block with a copy of the scripts of commit 906f11d. The second run gave the same repair
figures at 6 threads (6,400 violations at the first routing pass, 0 at the end, one antenna
round with a diode), and wrote the variant ``eco``.

Sign-off on the first round (variant eco)
------------------------------------------

``signoff run signoff/fec_decoder.toml -D build=build/flow4 -j 6 --record`` on the variant
``eco`` (the configuration's variant then). The kernel killed the run for memory (11.5 GB
resident, with a second block's DRC decks and an ECO round on the machine) after its own DRC
decks had finished and before their verdict, so drc, goals, record, levels and faults have no
verdict and ``runs/signoff.csv`` was not written. The checks that had reported:

.. code-block:: text

   PASS  lock, design, bench, placement, size, structure, antenna, coverage, equiv, grid,
         crossings, parasitics, corners, exceptions, constrained, sdc, routing, power, lvs,
         macros, ir, gatesim, mutants
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 6 pins over; worst place36227/X 323.3 fF (at most 300)
                      capacitance/func/typ_1p20V_25C: 2 pins over; worst u_post0.u_macro/A_DOUT[43] 68.16 fF (at most 64)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.098653 ns, u_turbo.u_schedule.recompute_tap[0]$_DFF_PN0_/Q to
                        u_turbo.u_siso.recompute_branch[51]$_DFFE_PP_/D; 5 of 26355 endpoints miss, by 0.2382 ns in all
                      hold: worst +0.129 (slow), +0.090 (typ), +0.040 ns (fast)
   FAIL  clocks       pending/*: nothing fails under the pending row fec_decoder:clocks: remove the row
   OPEN  rtl          registers: 4329 of 12655 registers' next states differ from the RTL

The first round closed hold at every corner, the clock slew and the port buffer, and left
five setup endpoints at the slow corner (-0.099 ns, from ``u_turbo.u_schedule.recompute_tap``
through a sg13g2_a221oi_1 and a sg13g2_nand4_1 that drive 34 to 38 fF with 0.7 to 0.8 ns of
slew) and eight capacitance pins (sg13g2_buf_1 cells of the placement repair at up to 323 fF,
and SRAM outputs of u_post0 at 68 fF against 64 at the typical corner). Nets that the round
changes carry no parasitics in the round's timer (EST-0027: the SPEF covers the old nets
only), so its own figures end at +0.050 ns and read 0.15 ns better than sign-off's.

Own checks on the first round: the scan trace and shift through all 8 chains, the four-state
reset check and the targets pass (the targets after ``START_ODB`` was given, since the ECO
variant's folder holds no starting database), and every recursion loop is positive:

.. code-block:: text

   clock     corner   pins     min    mean     max    skew
   clk_apb   slow     199   0.985   1.019   1.080   0.096
   clk_core  slow   12669   3.637   4.090   4.731   1.094
   clk_apb   fast     199   0.427   0.439   0.467   0.041
   clk_core  fast   12669   1.618   1.800   2.119   0.501
   turbo_forward        slow    144    0.527
   turbo_acquisition    slow    144    0.685
   turbo_backward       slow    144    0.487
   turbo_recompute      slow    144    0.454
   ldpc_check_node_min  slow    120    3.974

The second round (variant eco2)
-------------------------------

The second round starts from the first round's final block and sign-off's SPEF of it
(``build/flow4/signoff/parasitics``), with the scripts of commit 36cf576: the tie step and
the names that let a round follow another, and the step for drivers that the extraction
finds over a limit (``flow/eco_limits.tcl``). A first try without that step had its
repair_design name 14 capacitance misses and change nothing; it was stopped in routing.

.. code-block:: text

   eco: before the round (the tie groups already changed)
   worst slack max -0.099
   worst slack min 0.040
   tns max -0.238
   eco: limits: place36212 sg13g2_buf_1 -> sg13g2_buf_2
   eco: limits: place36221 sg13g2_buf_1 -> sg13g2_buf_2
   eco: limits: place36227 sg13g2_buf_1 -> sg13g2_buf_2
   eco: limits: sg13g2_buf_8 after u_post0.u_macro/A_DOUT[21] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   eco: limits: sg13g2_buf_8 after u_post0.u_macro/A_DOUT[43] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   eco: limits: sg13g2_buf_8 after u_post0.u_macro/A_DOUT[44] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   eco: clock slew fixes: 0; pins still over 135 ps at typical: 0
   eco: port buffers added: 0
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   setup repair: -0.099 -> +0.054 ns (4 pin swaps)
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 13 cells new, moved, resized or removed; 24 nets to route again
   detailed route: 2048 -> 1921 -> 1920 -> 30 -> 2 -> 2 -> 0 violations; ANT-0002 Found 0 net violations.

Sign-off on the second round, ``signoff run ... -D build=build/flow4 -D variant=eco2 -j 6
--only`` the layout, timing and logic checks that the round can move (parasitics, slack,
electrical, clocks, routing, antenna, placement, structure, equiv, crossings, grid, macros,
power, ir, sdc, constrained, exceptions, corners):

.. code-block:: text

   PASS  placement, structure, crossings, antenna, equiv, grid, parasitics, corners,
         exceptions, constrained, sdc, macros, power, routing, ir
   OPEN  slack        setup/func/slow_1p08V_125C: -0.079271 ns, u_turbo.u_schedule.recompute_tap[0]$_DFF_PN0_/Q to
                        u_turbo.u_siso.recompute_branch[51]$_DFFE_PP_/D; 4 of 26355 endpoints miss, by 0.1502 ns in all
   FAIL  electrical   pending/*: nothing fails under the pending row fec_decoder:electrical: remove the row
   FAIL  clocks       pending/*: nothing fails under the pending row fec_decoder:clocks: remove the row
   figures: setup_slack_ns=-0.079271 hold_slack_ns=0.047266 clock_skew_ns=1.129 port_skew_ns=0.264
            clock_slew_ps=127.5 power_mw=111.6 ir_drop_pct=0.086 wire_length_um=6444139

Both rows were then removed from ``signoff/pending``. The round's pin swaps read +0.054 ns
in its timer and gained 0.02 ns after routing: a swapped pin keeps its old extracted wire in
that timer until it is routed. A third round with ``repair_timing -skip_pin_swap`` was
started from this block and stopped in its repair, unfinished, to give the DRC run memory.

The third round (variant eco3)
------------------------------

The third round starts from the second round's block and sign-off's SPEF of it
(``build/flow4/signoff_eco2/parasitics``). Its first two tries, with the scripts of commit
f16b508 (setup repair without pin swaps, aimed 0.15 ns above zero), stopped in
repair_timing:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver place32183/X
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_181207_/X' and net
     '_101438_' at grid (975600, 1256400): found route to 1 pins, expected 2

The net has three pins, a wire and five guides, and the round had not changed it; a fresh
global route of every net before the repair failed on the same net. repair_timing selects
detailed-routing parasitics on a routed block, and rebuffering then walks the global routes
that an incremental start rebuilds from the guides. The same choice leaves a net that the
repair changes with no estimate at all (EST-0027), which is why the earlier rounds read
0.13 to 0.15 ns better than sign-off. With commit 6250b33 the block counts as unrouted
during the repair (``design_is_routed`` is replaced for its duration) and the resizer
estimates changed nets from Steiner trees at the slow corner's RC, while the others keep
sign-off's extraction. The third try ran through at 4 threads in 35 minutes:

.. code-block:: text

   eco: before the round (the tie groups already changed)
   worst slack max -0.079
   [INFO RSZ-0094] Found 42 endpoints with setup violations.
       final |       2 |      32 |       15 |      0 |     0 |    +0.0% |    0.007 | ...
   [INFO RSZ-0059] Removed 2 buffers.
   [INFO RSZ-0040] Inserted 15 buffers.
   [INFO RSZ-0051] Resized 32 instances: 32 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 47 cells new, moved, resized or removed; 71 nets to route again
   [INFO DRT-0199]   Number of violations = 2095.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off on the third round (``--only parasitics,slack,electrical,clocks,routing,antenna``):

.. code-block:: text

   PASS  antenna, electrical, parasitics, routing, clocks
   FAIL  slack        pending/*: nothing fails under the pending row fec_decoder:slack: remove the row
   setup/func/slow_1p08V_125C: 0.016525 ns, u_turbo.u_schedule.recompute_tap[0]$_DFF_PN0_/Q to
                       u_turbo.u_siso.recompute_branch[51]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C: 0.047961 ns
   figures: setup_slack_ns=0.016525 hold_slack_ns=0.047961 clock_skew_ns=1.127 port_skew_ns=0.263
            clock_slew_ps=127.5 wire_length_um=6445474

The round's own figure (+0.007 ns) now lies 0.01 ns below sign-off's, where the earlier
rounds read 0.13 to 0.15 ns above it. Every setup, hold, electrical and clock item passes on
eco3. Its other checks (drc, lvs, gatesim and the logic checks) were not run; the Makefile's
stage has two rounds, and flow6 (below) builds the block with the new round from a clean
clone.

drc, lvs and gatesim on the second round ran as a run of their own
(``--only drc,lvs,gatesim``):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 346 s
   PASS  lvs          12 of 12 items passed, 1070 s
   drc: running when this record was written

Own checks on the second round (``make signoff``'s list, run by hand since flow4's ECO rounds
ran outside make): views for slow and fast, the loop report, the scan trace and shift through
8 chains (SCAN PASS) and the targets (PASSED: 0 targets missed or not measured) pass; the
four-state reset check reads the RTL only and passed on the first round. Clock figures on the
extracted block and the recursion loops:

.. code-block:: text

   clk_apb   slow     199   0.985   1.017   1.080   0.096
   clk_core  slow   12669   3.635   4.088   4.732   1.097
   clk_apb   fast     199   0.427   0.438   0.467   0.041
   clk_core  fast   12669   1.617   1.799   2.115   0.498
   turbo_forward        slow    144    0.527     24     18
   turbo_acquisition    slow    144    0.683     27     18
   turbo_backward       slow    144    0.487     29     24
   turbo_recompute      slow    144    0.454     26     23
   ldpc_check_node_min  slow    120    3.974     10      6
   (fast corner: every loop +4.43 ns or more)

.. image:: route_flow4.png

``make signoff`` from a clean clone (flow5)
-------------------------------------------

A clone of commit d19e7f4 with an empty work folder ran ``make signoff BUILD=build/flow5
NUM_CORES=8``. The clone was brought to commit 906f11d while it placed, before its ECO stage
began; that Makefile had one ECO round. It built the block to GDS, ran the round (with the
60 um reach of that commit it regrouped 4 ties of 16 SRAM pins, made 7 clock slew fixes and
buffered 10 ports) and then sign-off, which reported every check but drc:

.. code-block:: text

   PASS  lock, design, bench, placement, size, structure, antenna, coverage, grid, equiv,
         parasitics, corners, crossings, macros, constrained, exceptions, sdc, power, routing,
         gatesim, ir, mutants, lvs
   OPEN  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst _362638_/GATE 3.78 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 5 pins over; worst place36227/X 331.4 fF (at most 300)
                      slew/func/typ_1p20V_25C: 1 pin over; u_input0.u_macro/A_ADDR[2] 0.5745 ns (at most 0.476)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.27592 ns; 28 of 26355 endpoints miss, by 2.391 ns in all
                      hold/func/fast_1p32V_m40C: -0.01615 ns; 1 endpoint
   OPEN  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.57464 ns (at most 0.5); 21 of 90 port registers over
                      slew/func/typ_1p20V_25C: 163.67 ps (at most 150); 1 of 12861 pins over
   OPEN  rtl          4 of 6 items passed

It was stopped in drc, before its own checks, when flow4's whole run had been killed for
memory: its four DRC decks held about 18 GB. One round left flow5 further from closure than
flow4's first round; its port skew miss is new, from clock buffers that the round put in
front of port registers in u_input_buffer.
