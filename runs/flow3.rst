Flow3: the frozen RTL through clock tree and routing
====================================================

Flow3 is the frozen RTL (commit 545956d) with the flow of commit d7c436b: split reset ties,
a 90 um input channel, a buffer distance of 150 um and the trim of the clock tree's delay
chains. It was run with ``make cts BUILD=build/flow3 NUM_CORES=7`` from global placement on,
reusing the synthesis and floorplan of flow2 (the same files), and then with ``make route gds
BUILD=build/flow3 NUM_CORES=12``. Flow2 was the same run with tie cells and nets of equal
names, which Verilog does not allow; it was stopped in global routing and gives the routing
figures marked below.

Placement and clock tree
------------------------

.. code-block:: text

   3_place   slow  setup wns  -0.027 ns  tns  -0.106 ns   hold wns  -0.497 ns (not repaired)
   3_place   fast  setup wns   3.125 ns  tns   0.000 ns   hold wns  -0.208 ns
   trim level 0: 12 chains, target 4.342 ns from 657 undelayed sinks, 27 buffers removed
   trim_delay_chains removed 70 delay buffers
   [INFO RSZ-0032] Inserted 1258 hold buffers.
   4_cts     worst slack max -0.011
   4_cts     worst slack min 0.050

Clock insertion and skew on the clock-tree database (``scripts/measure_targets.tcl``,
parasitics estimated from placement, one corner a session), against cts1:

============================== ===================== =====================
clk_core over 12,669 pins      cts1 (slow)           flow2/flow3 (slow)
============================== ===================== =====================
Insertion min / mean / max     4.315 / 4.948 / 5.702 3.989 / 4.227 / 4.565
Skew                           1.386 ns              0.575 ns
Setup WNS after repair         -0.240 ns             -0.011 ns
Hold WNS after repair          +0.050 ns             +0.050 ns
============================== ===================== =====================

At the fast corner the flow2 tree has 0.362 ns of skew over 1.891 to 2.252 ns. clk_apb has
0.076 ns of skew at the slow corner. Every SRAM clock pin arrives between 0.13 ns before and
0.42 ns after the registers that capture its read data at the slow corner.

Global routing
--------------

Flow2 and flow3 gave the same global route, repair and antenna figures, so flow2's lines
stand for both.

.. code-block:: text

   Metal2          279023        168044           60.23%             0 /  0 /  0
   Metal3          508568        334739           65.82%             0 /  0 /  0
   Metal4          698478        175373           25.11%             0 /  0 /  0
   Metal5          854510        222975           26.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8557538 um
   [INFO RSZ-0094] Found 682 endpoints with setup violations.
   final |  5 |  280 |  173 |  0 |  129 | +0.1% |  0.000 | ...

Global routing has no overflow. Setup read -0.871 ns on global-route parasitics and was
repaired to 0.000 ns with 173 buffers and 280 resized cells, after which 440 endpoints
needed hold repair.

Flow3 then took 1,236 s of repair at global route (440 hold buffers) and fixed 107 antenna
violations with 112 diodes and 23 jumpers, leaving none.

Detailed routing
----------------

Detailed routing took 2,481 s at 12 threads, and its violations fell to zero in the seventh
iteration. Most of the early ones were Metal2 spacing and shorts at cell pins.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29132.
   [INFO DRT-0199]   Number of violations = 5502.
   [INFO DRT-0199]   Number of violations = 4513.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     2841     65     53      5
   Short             1274    120     67     85
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 6547048 um.
   Total number of vias = 811343.
   [INFO GRT-0012] Found 14 antenna violations.
   [INFO GRT-0015] Inserted 19 diodes.

After detailed routing, three antenna rounds added 21 diodes in all and left none
(``ANT-0002 Found 0 net violations``). ``make route gds`` took 2 h 16 min. The routed design
is 63% full (``Design area 2356910 um^2``).

.. image:: route_flow3.png

Sign-off and own checks on the routed block
-------------------------------------------

``signoff run signoff/fec_decoder.toml -D build=build/flow3 -j 10 --record`` and ``make -j 5
views loop-report scan-shift reset-x targets BUILD=build/flow3`` ran on the routed database.
The lines below are those that had finished when this record was written. The DRC deck was
still running then, and goals, record, levels and faults come after it.

.. code-block:: text

   PASS  lock, design, bench, placement, size, structure, antenna, coverage, crossings,
         equiv, grid, parasitics, corners, exceptions, constrained, sdc, macros, gatesim,
         power, mutants, routing, ir, lvs
   FAIL  clocks       14 of 16 items passed
         slew/func/typ_1p20V_25C: 254.3 ps (at most 150), u_input_buffer.beat_last[0]$_DFFE_PP_/CLK;
           16 of 12861 pins over
   OPEN  rtl          4 of 6 items passed
         registers: 4329 of 12655 registers' next states differ from the RTL
         macros: 11 of 1718 macro inputs differ from the RTL
   FAIL  electrical   6 of 19 items passed
         slew/func/slow_1p08V_125C: 82 pins over; worst _362634_/GATE 3.958 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 38 pins over; worst _288060_/Y 402.8 fF (at most 300)
         slew/func/fast_1p32V_m40C: 41 pins over; worst u_input1.u_macro/A_BIST_BM[1] 0.5122 ns (at most 0.38)
   FAIL  slack        32 of 39 items passed
         setup/func/slow_1p08V_125C: -1.3564 ns, u_input_buffer.hold_valid[0]$_DFFE_PN0P_/Q to
           _362634_/GATE; 112 of 26353 endpoints miss, by 29.86 ns in all
         hold/func/slow_1p08V_125C: -0.090359 ns, u_ldpc.chk0_we$_DFF_PN0_/Q to
           u_check2.u_macro/A_REN; 13 of 26214 endpoints miss
         hold/func/fast_1p32V_m40C: -0.061367 ns, u_input_buffer.low_half[2]$_DFFE_PN0P_/Q to
           u_input1.rdata[9]$_DFF_P_/SCD; 59 of 26214 endpoints miss

The setup misses come from long nets that the repair at global route did not buffer. The
worst path ends at the enable of a clock gate through ``_361919_`` (sg13g2_nor2b_1), which
drives 311 fF alone with a slew of 3.95 ns; its launching register drives 289 fF. The slew at
the SRAM BIST mask pins at the fast corner comes from tie cells that serve eight pins spread
along a bank's edge. The hold misses lie at SRAM enables and on scan paths into the input
registers. These are the work of a repair round on the routed database (``make eco``), which
was not run.

Own checks on the routed block, all passing:

.. code-block:: text

   chain  clock     length  trace  verilator  icarus  result
   0      clk_core  1809    PASS   PASS       PASS    PASS
   ...
   7      clk_apb   199     PASS   PASS       PASS    PASS
   SCAN PASS
   RESET_X PASS
   PASSED: 0 targets missed or not measured
   clock     corner   pins     min    mean     max    skew
   clk_apb   slow     199   0.956   1.005   1.024   0.068
   clk_core  slow   12669   3.439   3.846   4.483   1.044
   clk_apb   fast     199   0.413   0.434   0.443   0.030
   clk_core  fast   12669   1.556   1.703   2.108   0.551

With extracted parasitics, the clk_core skew is 1.044 ns at the slow corner, against 0.575 ns
estimated after the clock tree.

The loop report on the routed database first gave every loop 2.2 to 2.7 ns more than after
the clock tree. The script had extracted parasitics in its own session for one process
corner, which left the slow corner without wire delay. It now reads the flow's SPEF for both
corners (``scripts/timing_views.tcl``), and every loop is positive at both corners:

.. code-block:: text

   loop                 corner flops    slack  cells  logic
   turbo_forward        slow    144    0.482     27     24
   turbo_forward        fast    144    4.477     25     22
   turbo_acquisition    slow    144    0.446     27     19
   turbo_acquisition    fast    144    4.432     28     18
   turbo_backward       slow    144    0.206     26     21
   turbo_backward       fast    144    4.333     26     21
   turbo_recompute      slow    144    0.249     24     19
   turbo_recompute      fast    144    4.354     24     19
   ldpc_check_node_min  slow    120    3.977     10      6
   ldpc_check_node_min  fast    120    5.840     10      6

ECO trial
---------

A first round of ``flow/eco.tcl`` on the routed database (run through the flow's ``run``
target at 4 threads, because ``make eco`` would have rebuilt the placement after a report
script had changed) saw far fewer misses than sign-off, since the flow times the nominal
extraction and sign-off the maximum RC (1.12 times the capacitance) at the slow corner:

.. code-block:: text

   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0036] Found 14 capacitance violations.
   [INFO RSZ-0038] Inserted 16 buffers in 37 nets.
   [INFO RSZ-0094] Found 24 endpoints with setup violations.
   final | ... | 0.038 | ... (setup WNS after repair, flow's view)
   [INFO RSZ-0046] Found 245 endpoints with hold violations.
   final | 0 | 255 | 0 | +0.2% | 0.050 | 0.000 (hold after repair, flow's view)

Its detailed routing was still running, with 2,098 violations at the first pass, when this
record was written, and its result has no final stage or sign-off configuration yet. The next
round must repair against the sign-off view of the parasitics (the maximum RC at the slow
corner), or with a margin that covers it.
