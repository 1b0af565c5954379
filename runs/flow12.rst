Flow12
======

Flow12 is ``make signoff BUILD=build/flow NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit e4e3431, with an empty build folder, from 10:13 to 17:35 at 8 threads, with SIGNOFF PASS at 17:13. It
built the block from synthesis to the final block ``eco3`` through the three ECO rounds, ran
``signoff`` on it and then the project's own checks. Other runs shared the machine's 15 cores
for most of its time (flow13, trees h7 and h7b, and CI).

Stages
------

Every stage repeated flow10 and flow10b (:doc:`flow10`) to the last printed figure, so the flow
is repeatable at 8 threads from a clean clone:

======================== ========== ========================================================
Stage                    Ended      Figures (the same in flow10 and flow10b)
======================== ========== ========================================================
synthesis, floorplan     10:18
placement                10:37      input channel blockage at 30% during global placement
clock tree               11:00      clk_core 2.017 / 2.369 / 2.623 ns, spread 0.607 ns;
                                    setup -0.274 ns, hold +0.049 ns, 1,031 hold buffers
global and detailed      12:58      no overflow; repair to -0.021 ns (8 endpoints), 75 hold
route                               buffers; no routing violations
routed block             13:12      sign-off's reading: setup +0.015 ns, hold -0.035 ns
ECO round 1              14:00      its reading of ``eco``: setup +0.154 ns, hold -0.046 ns
ECO round 2              14:54      its reading of ``eco2``: setup +0.154 ns, hold -0.030 ns
ECO round 3              15:30      ``eco3``
sign-off                 17:13      SIGNOFF PASS
views                    17:25      all view checks pass
own checks               17:35      scan shift, reset and targets pass; exit status 0
======================== ========== ========================================================

Sign-off
--------

``signoff`` gave SIGNOFF PASS for ``fec_decoder``: 29 checks pass, none open, and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. ``runs/signoff.csv`` holds
its figures, which equal flow10b's to the last digit (:doc:`flow10`, Sign-off of eco3): setup
+0.1536 ns at slow, hold +0.0506 ns, 56,625 timed endpoints, 189,369 synthesized cells,
1,737,065 um2 of cells, 6,471,464 um of wire and 103.2 mW.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 349 s
   PASS  slack        39 of 39 items passed, 364 s
   PASS  clocks       16 of 16 items passed, 635 s
   PASS  gatesim      24 of 24 items passed, 1372 s
   PASS  ir           2 of 2 items passed, 1603 s
   PASS  rtl          7 of 7 items passed, 1964 s
   PASS  lvs          12 of 12 items passed, 2087 s
   PASS  drc          3 of 3 items passed, 6223 s
   SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC took 6,223 s here against 3,913 s in flow10b, while other runs shared the machine.

Own checks
----------

The scan shift, reset and target checks were also run once beside sign-off, as soon as
``eco3`` was written, by ``make scan-shift``, ``make reset-x`` and ``make targets`` in the
same clone, with these results:

.. code-block:: text

   trace: 12965 scan flops in the netlist, 12965 in the record
   chain  clock     length  trace  verilator  icarus  result
   0      clk_core  1824    PASS   PASS       PASS    PASS
   3      clk_core  1823    PASS   PASS       PASS    PASS
   7      clk_apb   199     PASS   PASS       PASS    PASS
   SCAN PASS
   RESET_X PASS (generic and gate netlists)
   PASS utilization/start: 0.5549 in 3_1_place_gp_skip_io.odb
   info utilization/final: 0.6119 in 6_final.odb, fill and decap cells left out
   clk_core  slow   12773   1.678   2.000   2.594   0.916
   clk_core  fast   12773   0.791   0.947   1.287   0.496
   PASSED: 0 targets missed or not measured

``make views`` then wrote the hand-off views from sign-off's extraction and passed its checks
(layout views against the kit, and each shipped SDC in OpenSTA against sign-off's slacks):

.. code-block:: text

   check_layout_views: pass
   func  slow  setup worst    0.1536 ns, sign-off    0.1536 ns: pass
   func  fast  hold  worst    0.0506 ns, sign-off    0.0506 ns: pass
   func  fast  endpoints 56471, sign-off 56471, largest difference 0.0036 ns, 0 apart by more than 0.004 ns
   views: clk_core insertion at slow_1p08V_125C from the clock pin: mean 2.017 ns, flip-flops 1.729 to 2.670 ns
   views: clk_core insertion at fast_1p32V_m40C from the clock pin: mean 0.894 ns, flip-flops 0.779 to 1.199 ns
   turbo_backward       slow    144    0.221     27     18
   ldpc_check_node_min  slow    120    3.477      8      5

Every recursion loop of the loop report has positive slack at both corners, the least being
``turbo_backward`` at +0.221 ns at slow. After the views, ``make signoff`` went on to repeat
the scan shift, reset and target checks; all three passed again, and ``make`` ended with exit status 0 at 17:35.

Clock aims on the final block
-----------------------------

The target measurement of main (commit cfeda33 on), which adds the registers-only row, was run
on flow12's final block with the flow's extraction (``6_final.spef``):

.. code-block:: text

   clk_core  slow   12773   1.678   2.000   2.594   0.916
   clk_core  slow   12766   1.731   2.000   2.594   0.863 (registers only)
   info aims: clk_core latest pin 2.594 ns against at most 2.5 (missed), register skew 0.863 ns against at most 0.35 (missed)

The tree stage read 2.623 ns and 0.504 ns on the same tree with placement parasitics. The
routed arrivals are earlier in the mean (2.000 against 2.369 ns) and far wider at the late
end. 98% of the clk_core pins arrive within 1.824 to 2.204 ns, and 99% within 1.815 to 2.229
ns. The latest 25 pins, from 2.376 to 2.594 ns, are all behind tap 11 (``clkbuf_core_tap11_*``),
which clocks the input registers in the channel between the input banks
(``u_input1.rdata`` and ``u_ldpc.u_copy.in0_addr`` and ``in1_addr``). The clock nets of that tap
reach the channel round the banks, since no layer runs upright over an SRAM, and the tree
script times them on Steiner estimates, which do not see the detour. The earliest pins are the
SRAM clocks, which the tree places ahead on purpose, and ``u_post0.rdata`` behind tap 1
(1.731 ns). The register skew aim therefore rests on the channel's tap first, and on judging
the tree on routed wires.

Not run
-------

- The flow was not repeated at another thread count.
- Trunks h6, h7 and h7b were not run through ``make signoff`` (:doc:`cts_trunk`).
