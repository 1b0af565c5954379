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
