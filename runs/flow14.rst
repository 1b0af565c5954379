Flow14
======

Flow14 is ``make signoff BUILD=build/flow NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 90d4b53, with an empty build folder: the RTL that stops LDPC decoding on the
zero syndrome of the hard decisions after each iteration, keeps the APB counter copies over an
APB reset, and takes no load from the pulse that one domain's reset makes in the other
domain's handshake. It runs the same flow scripts as flow12. It was started at 00:32 at 12
threads, since the machine had no other long run, so its figures are not comparable
digit for digit with flow12's at 8 threads.

What the RTL changed
--------------------

The LDPC decoder used to stop, and to set ``syndrome_ok``, on a clean iteration, one in which no
check failed as its posteriors were read and no hard decision changed. The iteration that
corrects the last wrong hard decision changes it, so every converging codeword ran one
iteration past its first zero syndrome, and a codeword whose syndrome first became zero at the
iteration limit was reported with ``syndrome_ok`` 0. The model of this commit and that of
commit 180b593 decoded the same 40 codewords at each noise level (rate 1/2, CONFIG 0x18A0, the
channel round(4(1 - 2c) + sigma n) clipped to [-16, 15]), with this mean number of iterations.
Every codeword ended with a zero syndrome and no bit error, and each ran exactly one iteration
fewer under the new rule. The script that drew them is not committed.

===== ============ ============
Sigma Clean rule   Zero syndrome
===== ============ ============
1.0   3.02         2.02
1.5   3.95         2.95
2.0   5.12         4.12
2.5   7.25         6.25
===== ============ ============

The decoder now keeps one parity bit per check, 1,536 flip-flops with their toggle logic (the
specification, LDPC mode, gives the scheme), which is most of the 12,600 logic cells and 1,572
flip-flops that synthesis adds. Ten iterations at rate 1/2 take 10,433 cycles a codeword in
the testbench (10,429 before), since the stop decision comes four cycles later.

Stages
------

=================== ======= =============================================================
Stage               Ended   Figures
=================== ======= =============================================================
synthesis           00:39   216,774 cells, 14,732 flip-flops, 266 clock gates, 2,894,585 um2
                            (flow12: 189,376 cells, 13,160 flip-flops, 254 gates)
floorplan           00:42   1,730,290 um2 of cells after scan replacement, starting
                            utilization 61.0% (55.8% before)
placement           01:01   setup -0.019 ns, hold -0.445 ns (ideal clocks, slow, placement
                            parasitics)
clock tree          01:26   clk_core 1.924 / 2.364 / 2.614 ns, spread 0.690 ns (flow12:
                            2.017 / 2.369 / 2.623 ns, 0.607 ns); after repair setup
                            -0.818 ns at ``_401526_/GATE``, hold +0.048 ns
global route        02:10   no overflow; repair from -1.209 ns on 1,393 endpoints to
                            -0.274 ns on one endpoint, ``u_ldpc.g_lane[2].u_lane.updated[0]``;
                            159 hold buffers
detailed route      03:27   no violations after 8 iterations (42 min), two antenna rounds
routed block        03:47   sign-off's reading (parasitics, slack, electrical, clocks):
                            setup -0.046 ns on 5 endpoints, hold -0.021 ns at fast on 4,
                            21 pins over the capacitance limit and 10 over the slew limit
                            at slow, 5 scan inputs without a port buffer (flow12's routed
                            block: +0.015 ns and -0.035 ns)
ECO round 1         04:40   its timer: setup +0.163 ns, hold +0.048 ns after 25 limit
                            fixes, 11 port buffers and 189 cells changed, 210 nets
                            routed again
``eco``, sign-off   04:50   setup +0.161 ns, hold +0.044 ns, slack 39 of 39 and clocks
                            16 of 16 pass; one pin over the capacitance limit,
                            ``u_post1.u_macro/A_DOUT[20]`` at 64.49 fF (at most 64)
=================== ======= =============================================================

The tree figures are ``scripts/measure_targets.tcl`` on the tree stage's database with
placement parasitics, and the repair figures are the flow's own, with its 0.1 ns setup margin
at global route.

The endpoint left at global route
---------------------------------

The LDPC lanes lie between the check memories at the top of the block and the posterior
memories at the bottom, and the input banks (``u_input0`` at y 905 to 1,024 um and
``u_input1`` at y 696 to 815 um, x 10 to 607 um) sit inside the west part of that band. Lane
2's update logic was placed above the banks (the last gate, ``_400078_``, a nand3_1 at
x 380, y 1,043 um), its ``updated`` registers in the channel between the banks (x 358 to
396 um, y 835 to 873 um), and their loads, ``updated_late`` and the write multiplexer, below
the banks (y 600 to 646 um). No layer runs upright over a bank, so the net from the nand3_1 to
``updated[0]`` detours round the channel's east end. A global route of the tree stage's
database reads 0.124 pF on that net, 1.68 ns of slew and 1.578 ns of delay, and -1.047 ns on
the path from ``u_ldpc.update_edge[3]``. The same lane and register were flow10's worst
endpoint at global route (-0.778 ns, repaired to -0.021 ns, :doc:`flow10`); with 12% more
cell area the lanes spread further across the banks.

The worst endpoint after the tree stage's repair is the enable of the clock gate of the
output stage's data registers (``_401526_/GATE``). The gate sits at its trunk tap at x 1,664 um,
while its 41 registers lie at x 1,948 to 2,209 um, so the path from ``dec_ready`` on the east
edge crosses 550 um to the gate, through a nand2b_1 driving 0.174 pF. Global route's repair
cleared it.

Sign-off's extraction reads the routed block much closer to closure than the flow's estimate
at global route. Its five setup misses are three turbo paths (``u_turbo.u_schedule.row_data``,
-0.046 and -0.035 ns, and ``u_turbo.u_siso.u_buffer.entry``, -0.039 and -0.027 ns) and lane 2's
``updated[0]`` at -0.017 ns. The hold misses are the input buffer's write data into
``u_input1`` at the fast corner (-0.021 ns) and one path of the turbo LLR unit at slow
(-0.006 ns). These are the kinds of miss that flow10's and flow12's ECO rounds repaired, and the first
round repaired every one of them in sign-off's reading. Lane 2's endpoint, which the flow's
estimate at global route read at -0.274 ns, was -0.017 ns in sign-off's extraction of the
routed block, so the estimate's error on nets that detour round the banks also holds here.

State at the end of the session
-------------------------------

The second ECO round was running when the working session ended, and every run stopped with
it. Flow14 therefore has no sign-off verdict: the full ``signoff`` run, the hand-off views
and the own checks (scan shift, four-state reset, targets, loop report) were not run on its
blocks, nor DRC and LVS. The next run of ``make signoff`` starts again from a clean clone,
since the build folder is not kept with the checkout.

.. image:: route_flow14.png

The picture is flow14's routed block before the ECO rounds (``scripts/picture.py`` on
``base/6_final.def``).
