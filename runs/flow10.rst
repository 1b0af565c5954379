Flow10
======

Flow10 is ``make signoff`` from a clean clone of commit caab65f at 8 threads: the one-gate RTL
with its replicated registers, the own clk_core tree, the per-layer wire values and the
Metal4 north pins of flow8 and flow9, with two changes that this record gives the reasons
for. Flow11 repeated its first stages to global route with the input channel at 15%, at 6
threads, as a fallback.

Why flow8 and flow9 stopped in global route
-------------------------------------------

Global routing's congestion report names the nets on each congested gcell. In flow8, 429 of
the 502 gcells have no capacity and carry upright wires across the input banks: 25 nets in
all, each over about 17 gcells, the banks' 119 um depth. Flow9 has 43 such nets. Every one
joins a cell in the 90 um channel between ``u_input0`` and ``u_input1`` to cells above
``u_input0`` or below ``u_input1`` (for example ``_102304_``, an inverter at y 869 um driving
gates at y 601 um, or ``clknet_core_gate_879``, a tree buffer at y 1,036 um with loads at
y 873 and y 1,108 um). No routing layer runs upright over a bank (Metal2 and Metal4 are
blocked, Metal3 and Metal5 run across), so a net that leaves the channel to the north or
south must go round the channel's east end at x 607 um, and where that end was full the
router took the overflow instead. The channel's own gcells were at 21 of 20 tracks in places.

The channel was as full in flow7, which routed:

=============== ======================== =============== ============================
Placement       Channel cells (52%)      Lanes' cells    Clock cells
=============== ======================== =============== ============================
flow7 (CTS)     1,380, 29,395 um2        none            75
flow8 (CTS)     1,130, 29,147 um2        153             106
=============== ======================== =============== ============================

What changed is what fills it. Flow8's placer put cells of LDPC lanes 0, 1, 2, 6 and 7 in the
channel, whose other cells lie north and south of the banks, where flow7's channel held the
copy unit and the turbo schedule. The count of cells alone does not show it; the nets do.

The fix keeps global placement out of the channel's middle. A partial blockage over the
channel (between the banks' halos, x 10 to 617 um, y 825 to 895 um) was tried on flow8's
placement, without timing-driven mode:

================================ ===============================
Blockage at global placement     Channel after global placement
================================ ===============================
none (flow8)                     52% (1,130 cells)
partial, 20%                     9% (173 cells, the input registers among them)
soft                             1% (19 cells)
partial 20%, then legalized      0.1% (9 cells)
================================ ===============================

The detailed placer takes the partial blockage as a hard one and pushes every cell out of the
channel, the input registers too, and the floorplan's row cutter would do the same to the
rows. So ``flow/input_channel.tcl`` creates the blockage at the start of global placement
(PRE_GLOBAL_PLACE_TCL) and ``flow/global_place.tcl`` removes it again before anything else
runs. Both stop with an error on a bad input, seen once each: the removal finds no blockage
on a placement made without it, and the creation finds ``u_input0`` moved below
``u_input1``. 30% was taken for flow10, to leave room for the input registers and the input
side of ``memory_mux`` at the banks' pins, and 15% for flow11.

The second change is the setup margin of the repair at global route, 0.1 ns, which
:doc:`rc_calibration` gives for the fitted wire values.

Placement, tree and global route
--------------------------------

Both runs placed, built the tree and routed globally with no overflow. Flow11 ran the same
commit from flow8's synthesis, with ``INPUT_CHANNEL_DENSITY=15`` on make's command line.

=================================== ====================== ====================== ======================
Figure                              flow8 (no blockage)    flow10 (30%)           flow11 (15%)
=================================== ====================== ====================== ======================
Channel after placement             52%, 1,130 cells       14%, 407 cells         7%, 261 cells
Placed timing, setup (slow)         n/m                    -0.046 ns              +0.010 ns
clk_core at slow, min/mean/max      2.027 / 2.387 / 2.657  2.017 / 2.369 / 2.623  2.000 / 2.398 / 2.713
clk_core spread, all pins           0.630 ns               0.607 ns               0.713 ns
Tree stage after repair, setup      -0.001 ns (margin 0)   -0.277 ns              +0.036 ns
Tree stage, hold buffers            n/m                    1,031                  1,061
Global route overflow               516                    0                      0
Repair at global route              not reached            1,310 endpoints from   1,226 endpoints to
                                                           -0.778 to -0.021 ns    +0.087 ns
                                                           (8 left), 1,104 s      in 369 s
=================================== ====================== ====================== ======================

The tree figures are ``scripts/measure_targets.tcl`` on each tree stage's database with
placement parasitics. Flow10's worst endpoint after the tree stage's repair was the enable of a
clock gate (``_350009_/GATE``); at global route it was ``u_ldpc.g_lane[2].u_lane.updated[3]``.
The emptier channel of flow11 timed better at both stages, but one pair of placements does not
separate the channel's density from the placer's spread, so the committed value stays at 30%,
the one that flow10 carries.

Detailed route and the ECO rounds
---------------------------------

Flow10 went on from global route with no overflow and 8 endpoints left at -0.021 ns in the
flow's own estimate. Detailed routing ended with no violations after 45 minutes. Each row
below is ``signoff run --only parasitics,slack,electrical,clocks`` on the block, as the ECO
stage reads it before its next round, except the last, which is the full sign-off:

=============== ========= =========== ===================================================
Block           Setup     Hold        What the round changed, and what was left
                (slow)    (worst)
=============== ========= =========== ===================================================
routed (base)   +0.015    -0.035      9 hold endpoints; slew at ``u_input1`` ``A_DIN[37]``
                                      0.68 ns against 0.595, 15 capacitance misses and six
                                      port buffers over their limits
eco (round 1)   +0.154    -0.046      setup repaired to the round's margin; hold worse
                                      than before the round
eco2 (round 2)  +0.154    -0.030      one endpoint: ``u_input_buffer.write_data[18]`` to
                                      ``u_input1`` ``A_DIN[18]``
eco3 (round 3)  +0.154    +0.051      none: SIGNOFF PASS, 29 checks, DRC clean
=============== ========= =========== ===================================================

The second round upsized the slew buffer ``load_slew37042`` from buf_4 to buf_8 on the net
that also feeds ``A_DIN[18]``. That buffer stands south of ``u_input1`` at (192, 673) um, and
its net, with eight antenna diodes, runs round the SRAM to the pin. The round's own timing read
the endpoint at +0.051 ns of hold from its Steiner estimate of the changed net, and sign-off's
extraction of the routed detour read -0.030 ns. The round's estimate is optimistic on nets
that detour round an SRAM, which is listed as a weakness of the ECO stage. The third round
(commit 7c88591) added one buffer (``fanout39267``, buf_1) on that net, which met hold.

Flow10's own run did not reach its sign-off: a watcher script that was to stop the run on
its verdict matched a ``SIGNOFF`` line in an ECO round's log and stopped ``make`` early. The
run went on as flow10b: a clean clone of commit 7c88591 given a copy of flow10's build
folder without its sign-off output. Every stamp up to the second round matched, so ``make
signoff BUILD=build/flow NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran the third round, sign-off
and the project's own checks.

Sign-off of eco3
----------------

Flow10b's sign-off gave SIGNOFF PASS for ``fec_decoder``: 29 checks pass, none open, and
``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. Its figures
(``runs/signoff.csv`` is that run's record):

=================================== ===============================================
Figure                              eco3, flow10b's sign-off
=================================== ===============================================
Setup, slow                         +0.1536 ns
Hold, fast / slow                   +0.0506 / +0.0617 ns
Port skew, clk_core (func, slow)    0.1883 ns (worst of all clocks 0.1947 ns)
clk_core latency, mean (slow)       2.0705 ns
Clock skew (sign-off's figure)      0.9402 ns
Clock slew, worst                   69.1 ps
Placed cells / logic cells          111,822 / 91,763
Synthesized cells                   189,369
Cell area / utilization             1,737,065 um2 / 61.19%
Wire                                6,471,464 um (Metal2 1.32 M, Metal3 2.39 M,
                                    Metal4 1.19 M, Metal5 1.57 M), 783,928 vias
Static IR drop                      0.085% (1.02 mV)
Power                               103.2 mW
DRC                                 0 (3,913 s)
Timed endpoints / exceptions        56,625 / 12
LDPC / turbo cycles a codeword      10,429 / 17,877 (17,969 paced)
Coverage, lines / branches          99.15% / 98.50%
Mutants, all / control              93.3% / 80%
=================================== ===============================================

Times: flow10 started at 04:54, finished global route at 05:53, detailed routing at 06:39,
the first ECO round at 07:26 and the second at about 08:00; flow10b's third round ended at
08:58 and its sign-off at 10:07.

Not run
-------

- The project's own checks (views, scan shift, four-state reset, targets) had started after
  flow10b's sign-off when the machine was restarted, and their result was lost with the
  build folder. Flow12 repeated the whole of ``make signoff`` from a clean clone of main (:doc:`flow12`).
- No run of this record was repeated at another thread count.
