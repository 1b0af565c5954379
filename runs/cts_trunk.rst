Clock tree with an own trunk
============================

Flow6's ``clk_core`` tree arrived at 3.60 to 5.02 ns at the slow corner (skew 1.417 ns, flow6's
final block, extracted). Its depth came from the tree builder's latency balancer, which
delayed every tree to its latest single sink behind the two clock gates in series, from
buffer stages every 150 um, and from the delay chains that ``flow/delay_chains.tcl`` then cut
back. The tree stage now builds ``clk_core`` by its own script, ``flow/clock_trunk.tcl``: an
H-tree of buf_16 from the pin to 64 taps, two cluster levels below each tap, clock gates in
place of one stage, SRAM branches 0.2 ns ahead, and a sizing pass in place of delay cells.
The structure and its sizes are in the specification (Clock tree). The tree builder now builds
``clk_apb`` alone, and ``flow/delay_chains.tcl`` is gone.

All trials below start from the placement of the run of record (flow7, commit 41add64, copied
from its build folder at ``3_place``) unless marked flow6, which used flow6's placement of
the same RTL. Figures are over every register and SRAM clock pin of ``clk_core`` at the slow
corner, with placement parasitics and without derates.

Trials
------

Rows d1 to d5, e5 to e11, c7a and c7b were measured by a short script in a session of
their own, with the slow corner alone and the same quantities as
``scripts/measure_targets.tcl``, after the script had built the tree and before the flow's
legalization and repair. Rows e5 to e10 ran on a copy of the placement in which the two RTL
clock gates were bypassed, so that every register sits behind at most one gate, as after the
planned RTL change, and so did t3. Rows t1, t2, t3 and stock are the flow's own tree stage (``do-4_1_cts``),
measured by ``scripts/measure_targets.tcl``, with the flow's setup and hold after the post-tree
repair. Register skew leaves the SRAMs out, and the SRAM offset is the SRAM arrivals less the
register mean.

===== ======== ================================= ==================== ======= ================ ======= =====================
Trial Netlist  Change                            Insertion (ns)       Reg.    SRAM offset (ns) Clock   Setup / hold after
                                                 min / mean / max     skew                     buffers repair (ns)
===== ======== ================================= ==================== ======= ================ ======= =====================
stock current  flow7's tree stage (builder,      4.11 / 4.37 / 4.70   0.60    -0.04 to +0.20   3,585   -0.037 / +0.046
               delay chains trimmed)
d1    flow6    H-tree to 16 taps, 4 cluster      1.77 / 2.70 / 3.80   n/m     n/m              3,304   not run
               levels, gates at their registers
d2    flow6    gate beside its head buffer       1.81 / 2.43 / 2.66   n/m     n/m              3,309   not run
d3    flow6    3 levels, one tap buffer for      1.90 / 2.50 / 2.90   n/m     n/m              3,260   not run
               every eight top items
d4    flow6    gates above the taps at their     1.88 / 2.47 / 2.87   n/m     n/m              3,260   not run
               node
d5    flow6    2 cluster levels, 16 taps         1.79 / 2.52 / 3.08   n/m     n/m              3,313   not run
e5    single   as d4                             1.81 / 2.21 / 2.62   n/m     n/m              3,173   not run
e6    single   H-tree to 64 taps                 1.74 / 2.32 / 2.53   n/m     n/m              3,179   not run
e7    single   sizing by subtree means           2.25 / 2.93 / 3.26   n/m     n/m              3,179   not run
e8    single   sizing by the earliest and        2.12 / 2.45 / 2.69   n/m     n/m              3,179   not run
               latest register, both ways
e9    single   sizing down only, steps that      2.02 / 2.37 / 2.49   0.47    n/m              3,179   not run
               overshoot taken back
c7a   current  as e9, 20 rounds                  2.44 / 2.72 / 2.82   0.38    -0.26 to +0.07   3,235   not run
e10   single   inverter runs, SRAM branch at     1.75 / 2.31 / 2.42   0.41    -0.56 to -0.43   3,111   not run
               the node above the tap
c7b   current  buffers only, SRAM branch at the  2.27 / 2.56 / 2.80   0.53    -0.28 to -0.13   3,209   not run
               tap, target taken each round
e11   single   as t2                             1.92 / 2.26 / 2.50   0.58    -0.31 to -0.18   3,140   not run
t1    current  as e10 in the flow                2.88 / 3.61 / 4.17   1.15    -0.73 to -0.27   3,349   -0.090 / +0.048
t2    current  as c7b in the flow                2.30 / 2.63 / 2.85   0.55    -0.33 to -0.11   3,254   -0.022 / +0.047
t3    single   as e11 in the flow                2.01 / 2.34 / 2.54   0.47    -0.33 to -0.23   3,155   -0.002 / +0.038
===== ======== ================================= ==================== ======= ================ ======= =====================

Cause and fix
-------------

The first H-tree (d1) ran to the centre of each of 16 tiles, with four cluster levels below.
Its latest registers sat behind a gate that the script had left at its registers' centre, 700
um from the trunk node that drove it, and behind a head buffer another 600 um away, so the weak
gate drove two long wires (1.06 ns for that gate alone). Moving each gate beside its head buffer
(d2) took the latest arrival from 3.80 to 2.66 ns, but left 17 loads on one tap, over the
fanout limit. From d3 on, a node with more than eight items below it gets one buffer for every
eight, each with its own run, which keeps every net within eight loads.

In d3 and d4, the gates whose registers span more than a tile hung on the trunk's nodes, and
a gate 600 um from its node took 0.48 ns of wire. Such gates now sit at their node with their
head beside them, and the head drives the wire. The tile level itself then set the spread: with
16 taps, a tap's branch reached registers from 0.36 to 1.0 ns after the tap, depending on how far
and how many. An H-tree to 64 smaller tiles (e6) made every tap's branch 245 um long and took
the spread inside a tile to 0.36 to 0.67 ns.

The remaining spread came from the different loads of the branches, which the sizing pass
evens out. Sizing by the mean of each branch in both directions (e7) chased its own target
upward, because slowing the early branches raised the percentile that it aimed at. Sizing by
the earliest and latest register of a branch in both directions (e8) oscillated, because a
larger buffer loads its parent and slows its siblings. Sizing down alone, with a step taken
back when it takes a branch past the target (e9), met 2.49 ns at most on the single-gate
netlist. On the current netlist (c7a) the two gates in series at the root of the SISO and lane
trees add about 0.3 ns, and the pass slows the rest of the tree to match them.

The inverter runs of e10 were about 0.06 ps/um faster than buffers in the estimate, but in the
flow (t1) the tree step's ``repair_clock_inverters``, which runs after the script, cloned every
inverter of the trunk next to its loads, so the root drove 400 um runs directly and the tree
came out 1.3 ns wide. t1 also showed that a target fixed at the first timing lets the pass size
the root down, once the latest branches have become faster through their parents' lighter
loads. The tree now has buffers only, and the target is taken afresh in each round (c7b, t2).

The SRAM branch first hung one level above the taps (e10), which clocked the SRAMs 0.43 to
0.56 ns ahead. It now hangs on the tap's branch, beside the top clusters, and the pass sizes its
buffer towards 0.2 ns ahead of the register mean (c7b: 0.13 to 0.28 ns).

Results of t2
-------------

t2 ran the scripts of commit 79308e4 before two edits that change no tree built here: a
stricter limit on a gate's level and a final check that every clock pin is driven again.
``make cts BUILD=build/flow NUM_CORES=4`` at commit 8916c6e, on the same placement, wrote a
database identical to t2's, byte for byte. The tree stage took 1,100 s for the
script (20 rounds of the sizing pass, with both corners loaded) and about 6 minutes for the
builder's ``clk_apb``, legalization and repair, at 4 threads. ``scripts/measure_targets.tcl``
on its database:

.. code-block:: text

   clock     corner   pins     min    mean     max    skew
   clk_apb   slow     199   0.900   1.060   1.110   0.211
   clk_core  slow   12738   2.296   2.626   2.854   0.558
   clk_apb   fast     199   0.404   0.474   0.500   0.096
   clk_core  fast   12738   1.220   1.412   1.717   0.497

Against flow7's own tree stage on the same placement, the mean insertion is 1.75 ns lower and
the register skew 0.04 ns lower, and the post-tree repair needed 737 hold buffers instead of
1,511. Before that repair the tree stage read setup -2.606 ns on 391 endpoints and hold
-0.519 ns. The worst setup endpoint was the test-enable pin of the SISO's RTL gate
(``u_turbo.u_siso_gate.u_cell/SCE``), which the script moves beside the clock pin, where its
clock arrives early. The builder inserted 4 delay buffers in ``clk_apb``, whose skew
rose from 0.113 to 0.211 ns.

The aim is not met on this netlist: the latest register arrives at 2.854 ns against 2.5, and
the registers spread over 0.552 ns against 0.35. The latest registers are behind the SISO's RTL
gate at the pin and a second, inferred gate inside its tree, and the sizing pass slows the rest
of the tree towards them. On the netlist with one gate at most, the final scripts (e11) put the
latest register at 2.496 ns, within the aim, and 98% of the registers within 0.35 ns (2.105 to
2.454 ns), but the earliest at 1.916 ns. Those early registers sit below a gate that hangs at the
core centre, and every buffer of their branch is already at the smallest size that the pass
may use, so the pass cannot slow them further. The same netlist through the flow's tree stage
(t3, at the same commit) came out at 2.006 / 2.340 / 2.536 ns over all pins, its registers
spread over 0.468 ns (98% within 0.25 ns), with setup -0.002 ns and hold +0.038 ns after the
repair and 915 hold buffers. Legalization and repair took its latest register 0.04 ns past
the aim.

With typical libraries and placement parasitics, the worst clock slew at a register pin was
67 ps on t2, against 263 ps on flow7's stock tree (a register behind one of its delay chains).
No output of the tree's buffers drives more than eight pins at the tree stage. At global route,
the antenna repair adds up to four diodes to some clock nets, which sign-off leaves out of the
fanout count.

Global route
~~~~~~~~~~~~

t2's tree went through the flow's own global-route stage (``do-5_1_grt``, 1,210 s at 4
threads). The stage's repair then ended as below, against flow7's stage on the stock tree:

============================== ================ ================
Figure                         t2               flow7 (stock)
============================== ================ ================
Overflow                       0                0
Wire length (first route)      8,426,973 um     8,404,358 um
Setup after repair             +0.001 ns        -0.091 ns (6)
Hold after repair              +0.050 ns        +0.050 ns
Hold buffers added             51               589
============================== ================ ================

Insertion was then measured on each block's global routes (routed again in a session of its
own with the flow's layer settings, parasitics from the routes, slow corner, no derates):

============================== ===================== ======== ================
Tree                           Min / mean / max (ns) Reg.     SRAM offset (ns)
                                                     skew
============================== ===================== ======== ================
t2                             2.077 / 2.371 / 2.755 0.678    -0.30 to +0.08
flow7 (stock)                  3.886 / 4.246 / 4.555 0.669    -0.09 to +0.15
============================== ===================== ======== ================

``scripts/measure_targets.tcl`` on t2 with these parasitics gave 2.074 / 2.371 / 2.755 ns
(skew 0.681) at slow and 0.955 / 1.104 / 1.278 ns (0.323) at fast. The routes lower the
insertion by 0.25 ns but widen the spread, because the sizing pass balanced the tree on the
placement estimate, whose clock wire has 2.49 ohm a micron against about 1 on Metal3 to Metal5.

Not measured
------------

- Sign-off was not run on any of these trees, so its port-skew bar, clock slew and electrical
  checks were not judged. The register spread of t2 (0.552 ns at the tree stage) is wider than
  the port-skew bar of 0.5 ns, so port registers may still miss it.
- The clock slew and fanout figures above come from a session of their own, not from the
  project's scripts or sign-off.
- The netlist with at most one gate per register was emulated by bypassing the two RTL gates
  in a copy of the placement (e5 to e11, t3); it has not been synthesized, and its tree has
  not been through global route.
- Fast-corner hold after global route is the flow's own repair figure; it was not timed again.
- Detailed routing and extraction were not run on any tree of this record.

Flow8: the tree stage of the one-gate RTL
-----------------------------------------

Flow8 is ``make cts BUILD=build/flow NUM_CORES=4`` from a clean clone of commit 9ff694a, which
carries the one-gate RTL with its replicated control registers, the per-layer wire RC and this
tree, followed by the flow's global route (``do-5_1_grt``) at 4 threads. At the tree stage the
flow's repair ended at -0.001 ns of setup and +0.049 ns of hold, and
``scripts/measure_targets.tcl`` read, with placement parasitics:

.. code-block:: text

   clock     corner   pins     min    mean     max    skew
   clk_apb   slow     199   0.877   1.036   1.101   0.223
   clk_core  slow   12773   2.027   2.387   2.657   0.630
   clk_core  fast   12773   1.016   1.343   1.668   0.652

The SRAMs arrive 0.00 to 0.36 ns ahead of their capture registers at slow. The latest pin is
0.16 ns past the 2.5 ns aim, and the spread over all pins, SRAMs included, is 0.63 ns.

Global route then stopped:

.. code-block:: text

   Metal4          698478        178490           25.55%             0 /  2 / 358
   Total          2340579        883393           37.74%             3 /  3 / 516
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 502 congested gcells, 472 lie between x 0 and 800 um and y 600 and 1,200 um, beside
the input SRAMs on the west edge. 429 of the 502 have no capacity at all, 98 carry nets of
this tree (``clknet_core_gate_*``, ``clknet_core_trunk_*``) and 64 carry only such nets. Trunk t2, the
same tree on flow7's placement of the frozen RTL with the old wire values, routed with no
overflow. The congested region holds the 90 um channel between ``u_input0`` (y 905 to 1,024
um) and ``u_input1`` (y 696 to 815 um), which both reach from the west edge to x 607 um. The
tree's tap of that tile, its cluster buffers (``clkbuf_core_tap32_1`` to ``_6``) and its SRAM
branch buffer all sit inside the channel, at y 861 to 888 um, beside the input registers that
the floorplan puts there. T2's tree has clock buffers in the same channel too: the region
from x 0 to 800 um and y 600 to 1,200 um holds 479 of t2's clock cells among 9,232 cells, and
579 of flow8's among 9,500. So the channel's clock buffers alone do not explain the overflow.
The cause has not been traced further: the new RTL's placement and the new wire values both
differ from t2, and the congestion map was read only as the report's list of gcells.

Flow9 repeated flow8 from a clean clone of commit 03cb404 (which adds the Metal4 north pins to
flow8's commit) with ``flow/parasitics.tcl`` of 41add64, the single 1.12 scale, in place of
the per-layer values, at 6 threads. Its tree arrived at 2.038 / 2.422 / 2.714 ns at slow
(0.675 ns over all pins), the tree stage's repair ended at -0.057 ns of setup and +0.048 ns
of hold, and global route stopped again:

.. code-block:: text

   Metal2          279023        154041           55.21%             0 /  1 / 260
   Metal4          698478        176463           25.26%             0 /  1 / 353
   Total          2340579        892438           38.13%             5 /  2 / 750
   [ERROR GRT-0116] Global routing finished with congestion.

Its 734 congested gcells lie in the same region beside the input SRAMs, 710 of them with no
capacity. The per-layer wire values are therefore not the cause. What flow8 and flow9 share
against t2, which routed, is the one-gate RTL with its replicated registers, so its placement
around the input SRAMs' channel is where the next session starts.

Flow11's placement: gates on their own copy of the H-tree
----------------------------------------------------------

Flow11 (commit caab65f with the input channel's density at 15% on make's command line) placed
the one-gate RTL so that global route passed, and its tree stage measured the following with
``scripts/measure_targets.tcl``:

.. code-block:: text

   clock     corner   pins     min    mean     max    skew
   clk_core  slow   12773   2.000   2.398   2.713   0.713
   clk_core  fast   12773   1.097   1.322   1.727   0.630

The scripts of these trials (commits 3cd3186 to 321be8d) are kept on branch ``tree-h6`` and
are not part of main's flow, which keeps the tree of flow10, the run of record (:doc:`flow10`).
Trials h1 to h6 start from flow11's placement, copied from its build folder at ``3_place``. Each
ran the trunk script alone in a session of its own, with both corners loaded and the flow's
wire values as in the tree stage, and wrote its database. Rows h2f and h6f are the flow's own
tree stage (``make cts BUILD=build/flow NUM_CORES=5 INPUT_CHANNEL_DENSITY=15``), which reran
nothing before it. Insertion is over every register and SRAM clock pin of ``clk_core`` at the
slow corner, as ``scripts/measure_targets.tcl`` reports it, with placement parasitics and no
derates. Register skew leaves the SRAMs out. The SRAM offset is each SRAM's arrival less the
arrivals of the registers that capture its read data, over all seven SRAMs.

====== ================================== ===================== ====== ================ ======= ==================
Trial  Change                             Insertion (ns)        Reg.   SRAM offset (ns) Clock   Setup / hold after
                                          min / mean / max      skew                    buffers repair (ns)
====== ================================== ===================== ====== ================ ======= ==================
flow11 flow11's tree stage                2.000 / 2.398 / 2.713 0.661  -0.38 to -0.01   3,393   +0.031 / +0.048
h1     gates on their own copy of the     2.114 / 2.523 / 2.776 0.478  -0.41 to -0.06   3,844   not run
       H-tree, legalized before the pass,
       SRAMs against their capture
       registers
h2     buf_8 below a gate with three or   2.100 / 2.492 / 2.693 0.413  -0.43 to -0.00   3,823   not run
       four node buffers, no trunk of its
       own for the 657-register gate
h2f    h2 in the flow                     2.100 / 2.492 / 2.693 0.413  -0.43 to -0.00   3,823   -0.096 / +0.038
h3     runs end on four items             stopped at round 6    n/m    n/m              4,147   not run
h4     last stage of a run at most        2.176 / 2.471 / 2.577 0.297  -0.26 to -0.01   3,823   not run
       200 um, buf_8 below a gate with
       two node buffers
h5     a head beside a gate with three or 2.145 / 2.460 / 2.581 0.323  -0.37 to -0.04   3,839   not run
       four node buffers
h6     late branches get back one step of 2.145 / 2.459 / 2.569 0.312  -0.37 to -0.04   3,839   not run
       their size
h6f    h6 in the flow                     2.145 / 2.459 / 2.569 0.312  -0.37 to -0.04   3,839   +0.048 / +0.045
====== ================================== ===================== ====== ================ ======= ==================

Cause and fix
~~~~~~~~~~~~~

On flow11's database the latest 1% of the registers (2.70 to 2.71 ns) were all behind one gate,
``_349984_`` (258 registers around the core centre). Its registers straddle the centre, so the
script had assigned it to the quadrant holding their centroid and moved it, with its head, to
that quadrant's node at (548, 1278) um. The head then drove seven third-level clusters 626 to
1,171 um away without a repeater. The earliest registers (2.05 ns) were behind ``_350001_``,
which hung at the centre. Its head reached three third-level clusters 277 to 1,231 um away, so
the near one ran 0.15 ns ahead of the far ones, and every buffer below it was already at the
smallest size that the pass may use. Half of the registers (6,405 of 12,766) were behind such
gates of three or four levels, whose clusters above the second level had no span limit.

From h1 on, a gate larger than one cluster hangs at the deepest node above the taps that holds
all of its registers and drives its own copy of the H-tree below that node. Its taps drive the
first-level clusters directly, so the gate stands in for the second cluster level. The script
also legalizes the tree before the sizing pass, and the SRAM branches aim at the registers that
capture their read data. h1 took the register spread from 0.661 to 0.478 ns, but every register
came later, by 0.125 ns on average. The gates drove up to four buf_16 inputs at their node
(``_349922_``: 0.535 ns, with 0.51 ns of slew at its output).

h2 gave such gates buf_8 node buffers and dropped the trunk of its own that the 657-register
gate had had, together with the root buffer that it needed. Through the flow (h2f) the tree
matched h2 within 2 ps, since the flow's legalization after the script hardly moves the
tree's buffers now. The tree stage's repair ended at -0.096 ns of setup on three endpoints of LDPC
lane 5 (``u_ldpc.g_lane[5].u_lane.updated[0]``). With the flow's 5% derates it is launched by an
ungated register at 2.633 ns and captured behind ``_349984_`` at 2.448 ns. On flow11 that gate's
registers arrived at 2.68 ns (measured without derates), and the late capture had hidden the
path.

In h2 each node of the H-tree hangs at the end of a run of 400 to 500 um with up to eight
buf_16 inputs on it, which cost 0.07 to 0.18 ns of wire and 0.2 to 0.24 ns in the next cell.
h3 ended each run on four items instead of eight. That doubled the runs at every level up to
the pin, where the port drives the heads, and the first round's target rose from 2.884 to
3.125 ns (2.889 ns at round 6), so it was stopped and left out of the script. h4 keeps eight
items and puts the last repeater of each run at most 200 um before its end, which took the
first round's target to 2.732 ns, and gives a gate with two node buffers buf_8. Its register
spread was 0.297 ns, and its latest 1% were behind ``_349984_`` again, whose four buf_8 node
buffers cost it 0.375 ns and 0.27 ns more in the first stage of each 978 um run. h5 puts a
buf_16 head beside a gate with three or four node buffers, which brought that gate's registers
back among the others and 98% of all registers within 0.183 ns. Its latest branch (``_349960_``) had been
sized down by the pass from buf_8 to buf_4 in an early round and left behind the target by
later ones, so h6 gives such a branch back one step of its size.

Results of h6f
~~~~~~~~~~~~~~

The tree stage of commit c38d126 took 1,317 s at 5 threads, 1,093 s of it in the trunk script.
Before its repair it read -1.422 ns of setup and -0.427 ns of hold, and the repair ended at
+0.048 and +0.045 ns with 80 buffers and 915 hold buffers (flow11: 1,061). The check on the
port's fanout came after h6f. It builds the same tree (3,839 buffers) and stopped the build, as
it should, when the fanout limit was set to seven (nine loads on the port).
``scripts/measure_targets.tcl`` on its database:

.. code-block:: text

   clock     corner   pins     min    mean     max    skew
   clk_apb   slow     199   0.881   1.067   1.129   0.248
   clk_core  slow   12773   2.145   2.459   2.569   0.424
   clk_apb   fast     199   0.398   0.481   0.518   0.120
   clk_core  fast   12773   1.187   1.359   1.500   0.313

=========================================== ================ ===================
Aim                                         h6f              Flow11
=========================================== ================ ===================
Insertion at most 2.5 ns (slow)             2.569 ns         2.713 ns
Register skew at most 0.35 ns (slow)        0.312 ns         0.661 ns
SRAMs about 0.2 ns ahead of their capture   0.04 to 0.37 ns  0.01 to 0.38 ns
No delay cells                              none             none
Fanout at most 8 on every clock net         8                8
Setup after the stage's repair              +0.048 ns        +0.031 ns
Hold after the stage's repair               +0.045 ns        +0.048 ns
Slew and capacitance after the repair       5 slew misses    2 slew misses,
                                            (0.01 ns)        1 capacitance miss
                                                             (0.05 pF)
=========================================== ================ ===================

The aim is met except for the latest register, which arrives 0.069 ns past 2.5 ns, and five
slew misses of 0.01 ns at most. The registers arrive at 2.257 to 2.569 ns, 98% of them within 0.176 ns. Two causes are left.
The first is the length of the trunk. The ``clk_core`` pin sits at x 1,927 um on the north
edge, so a register in the far corner has about 3,400 um of trunk from the pin. With the two
cluster levels below it, the ungated registers of h4 arrive at 2.02 to 2.48 ns with every
buffer at its built size (h4's database, resized back for this reading). The second is the
gate, which is weak. It takes 0.22 ns on average with one load and 0.26 ns with two, where the
cluster stage that it replaces takes about 0.15 ns. So the gated registers arrive about 0.1 ns
after the ungated ones at the built sizes, and the pass can only slow the early branches to
match. 46 of the 251 gates have registers on both sides of a centre line, so they hang at
the centre and get their clock at about 0.95 ns.

The slew misses are the two address pins of ``u_check1`` (0.39 against 0.38 ns), which
flow11 had as well, and three pins on the enable of gate ``_349923_`` at its quadrant node
(2.51 ns, at the library's limit). The tree stage's repair does not repair slew, and the
global-route stage runs ``repair_design`` before its timing repair.

Of the SRAMs, ``u_input1`` stays 0.37 ns ahead of its capture registers with its buffer at
the smallest size, and the others lie at 0.17 to 0.24 ns (the script's figures with the
flow's derates).

Global route of h6f
~~~~~~~~~~~~~~~~~~~

h6f's database went through the flow's global-route stage (``do-5_1_grt`` as flow11's script
calls it, at 3 threads, 2,399 s), beside flow11's own stage on its tree:

============================== ================== ==================
Figure                         h6f                Flow11
============================== ================== ==================
Overflow                       0                  0
Wire length (first route)      8,756,877 um       8,405,172 um
Routing usage                  39.55%             37.72%
Setup before / after repair    -1.236 / +0.020 ns -0.949 / +0.087 ns
Hold before / after repair     -0.341 / +0.050 ns -0.184 / +0.050 ns
Buffers of the slew and        150 / 466 / 40     158 / 465 / 93
capacitance, setup and hold
repairs
Antenna violations first found 102                117
Antenna diodes / jumpers       99 / 36            128 / 34
============================== ================== ==================

The tree routes, with 4.2% more wire than flow11's. The slacks are the last rows of the
stage's own repair tables, on its estimate from the global routes, and both stages warned that
they could not repair every endpoint to the 0.1 ns setup margin (RSZ-0062).

Not measured
~~~~~~~~~~~~

- Trials h1 to h6 ran the trunk script without the flow's repair, so their setup and hold were
  not timed. Their rows come from ``scripts/measure_targets.tcl`` on each trial's database,
  except h3, which was stopped.
- The flow's repair ran with both corners loaded. Hold at the fast corner and the electrical
  limits were read only in the tree stage's own log and in a session of its own
  (``report_check_types``), not by sign-off.
- Sign-off was not run on any tree of this record, so its port-skew bar of 0.5 ns and its clock
  slew were not judged.
- Insertion was measured with placement parasitics only. The tree was not measured on its
  global routes, where the t2 tree above came out 0.25 ns faster and 0.12 ns wider.
- Whether the global-route stage's ``repair_design`` cleared the five slew misses of the tree
  stage was not read, and detailed routing and extraction were not run on this tree.

Tree h6 on flow12's placement (flow13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flow13 took flow12's placement (main's flow, input channel at 30%, the placement of flow10)
and ran ``make route BUILD=build/flow NUM_CORES=7`` in a clone of branch ``tree-h6b``
(commit d2a11c5, main at e4e3431 with the trunk script of h6). The content stamps matched up
to placement, so the tree stage and global route ran. It was stopped in its first minutes of
detailed routing, to leave the cores to flow12 and CI, so it has no routed or extracted
figures. Flow12 is the same placement with main's trunk script, and its stages are those of
flow10 to the last figure.

=========================================== ======================= =======================
Figure                                      Flow12 (main's trunk)   Flow13 (trunk h6)
=========================================== ======================= =======================
clk_core at slow, all pins, min/mean/max    2.017 / 2.369 / 2.623   2.140 / 2.442 / 2.578
Spread, all pins / registers only           0.607 / 0.504 ns        0.438 / 0.416 ns
clk_core at fast, all pins, max / spread    1.650 / 0.580 ns        1.496 / 0.309 ns
Tree stage before repair, setup / hold      n/m / -0.395 ns         -1.444 / -0.546 ns
Tree stage after repair, setup / hold       -0.274 / +0.049 ns      +0.091 / +0.050 ns
Tree stage hold buffers                     1,031                   553
Global route overflow                       0                       0
Routing usage, wire length                  37.82%, 8,424,813 um    39.52%, 8,750,145 um
Repair at global route, setup (end)         -0.021 ns, 8 endpoints  +0.055 ns
Repair at global route, hold / buffers      +0.050 ns / 75          +0.050 ns / 83
Antenna violations first found              126                     112
=========================================== ======================= =======================

The tree figures are ``scripts/measure_targets.tcl`` (with its registers-only row) on each
tree stage's database with placement parasitics and no derates. The slacks are the last rows
of each stage's own repair, with both corners loaded. On this placement h6 misses both aims
at the tree stage, the latest pin by 0.078 ns and the register spread by 0.066 ns, but it
halves the tree stage's hold buffers and ends global route 0.076 ns better in setup than
main's trunk. Trunk h6 is not in main's flow, because flow12, the run that signs main off,
had started before this comparison.

Not run: detailed routing, extraction and sign-off of flow13, so its insertion and spread on
routed wires, its clock slew and its port skew are not known.

Tree h7 on flow12's placement
-----------------------------

Flow12 is main's tree stage on main's placement, with the input channel at 30%. Flow13 is the
trunk script of h6 (branch ``tree-h6b``) on flow12's placement. Tree h7 starts from flow13's
build folder, copied without its stages 4 to 6, and reran only the tree stage
(``make cts BUILD=build/flow NUM_CORES=6``) with the scripts of commit 2fd9a8b on branch
``tree-h7``. Figures are from ``scripts/measure_targets.tcl`` as on main, with placement
parasitics and no derates, unless stated otherwise.

Cause
~~~~~

On flow13's tree the registers arrive at 2.162 to 2.578 ns at slow, and 98% of them lie
within 0.200 ns (2.332 to 2.532 ns). The outer percent at each end make up the rest of the
0.416 ns.

The latest 1% (127 registers from 2.532 ns) are all behind two gates at the core centre,
``_349960_`` (331 registers) and ``_350010_`` (657). Down to 2.504 ns (the latest 4%), every
register but 24 is behind a gate at the centre. The four latest of these gates drive two
buf_8 node buffers each, and each run to a quadrant node puts its last repeater 200 um before
the end, so the buf_8 drives the first 780 um itself. The latest register
(``u_turbo.u_siso.u_llr.capture_alpha[112]``) gets its clock at the gate's pin at 0.937 ns,
through four buf_16 stages from the pin, and then as below, every buffer at its built size,
which the sizing pass cannot make faster:

=================================================== ========== ========== ==========
Stage                                               Wire (ns)  Cell (ns)  Input slew
                                                                          (ns)
=================================================== ========== ========== ==========
Gate ``_349960_`` with two buf_8 loads              0.036      0.321      0.091
Node buffer, buf_8                                  0.004      0.240      0.256
Repeater, buf_16, 780 um from the node              0.139      0.216      0.296
Quadrant node buffer, buf_16, 200 um further        0.025      0.130      0.072
16-node buffer, buf_16, 524 um run with six loads   0.123      0.207      0.255
First-level cluster, buf_8                          0.062      0.173      0.146
=================================================== ========== ========== ==========

The earliest 1% (up to 2.332 ns) lie in the south-west quadrant, beside ``u_post0`` and the
input banks, where the tiles hold few registers. 52 of them are ungated, 29 are behind
``_349805_`` (2.287 to 2.306 ns), and the rest behind other small gates. The earliest three
(``u_post0.rdata``, 2.162 ns) are the only registers of their tile. A 16-node buffer at buf_2
drives 408 um to a second-level cluster of one load (buf_2) and a first-level cluster of three
(buf_4). Most of the earliest 2% sit in branches in which every driver has the smallest size
that the pass allowed (buf_2, and buf_4 for drivers of registers), so the pass had no step
left. A few branches stayed above it, such as ``clkbuf_core_g56_trunk_4`` (buf_4 with three
buf_16 stages below it, 38 registers 0.13 to 0.19 ns early). The pass takes two steps at once
where a branch is 0.2 ns early and takes both back when they overshoot, after which the branch
is frozen, so the single step between is never tried. This was read from the sizes in the
database and not traced round by round.

The ``clk_core`` pin sits at x 1,932 um in the north gap (x 1,241 to 2,097 um), and its trunk
to the core centre (1,118, 860 um) is 1,657 um long in four buf_16 stages, 0.94 ns at the
centre. With the clock and reset pins at the west end of the gap (about x 1,266 um) the run
would be about 1,000 um in two stages, estimated at 0.64 ns, so every clock pin would arrive
about 0.3 ns earlier. Every register has the same trunk in front of it, so the register
spread would not change. Since routing already takes about 0.25 ns off the insertion and the
pin move reruns floorplan and placement, the pins were left where they are.

Change
~~~~~~

- A buf_8 node buffer of a gate at the centre drives the first half of its run to the
  quadrant node, 490 um, and its repeater the second half. On the latest path above, the
  buf_8 stage, the repeater and the quadrant node buffer now take 0.698 ns instead of 0.754.
- The sizing pass may take every driver other than a driver of registers down to buf_1. A
  buf_1 step is taken back where the slew at its loads passes 0.6 ns. The tree ends with 66
  buf_1, the worst slew behind one is 0.50 ns at slow, and ``u_check0``'s SRAM buffer is one
  of them.
- A double step that overshoots is cut to a single step and timed again before it is taken
  back and frozen.

Two variants were tried first with the trunk script alone on flow13's placement, in a
single-threaded session with both corners and the flow's wire values, and read by a short
script of their own with the parasitics of ``scripts/measure_targets.tcl``. A buf_16 head
beside every gate with two node buffers, with buf_16 node buffers, put the latest registers at
2.678 ns (registers 2.257 to 2.678 ns), because the head added a stage of 0.18 ns that the
faster runs did not win back, so it was dropped. The buf_1 step alone gave 2.205 to 2.578 ns.

Results
~~~~~~~

The tree stage took 1,178 s at 6 threads, 968 s of it in the trunk script (16 rounds of the
pass). ``scripts/measure_targets.tcl`` on its database:

.. code-block:: text

   clock     corner   pins     min    mean     max    skew
   clk_core  slow   12773   2.159   2.421   2.518   0.359
   clk_core  slow   12766   2.186   2.421   2.518   0.332 (registers only)
   info aims: clk_core latest pin 2.518 ns against at most 2.5 (missed), register skew 0.332 ns against at most 0.35 (met)
   clk_core  fast   12773   1.196   1.346   1.495   0.299
   clk_core  fast   12766   1.217   1.346   1.495   0.278 (registers only)

=============================== ===================== ===================== =====================
Figure                          Flow12                Flow13                h7
=============================== ===================== ===================== =====================
All pins, slow (ns)             2.017 / 2.369 / 2.623 2.140 / 2.442 / 2.578 2.159 / 2.421 / 2.518
Spread over all pins, slow (ns) 0.607                 0.438                 0.359
Registers, slow (ns)            2.119 / 2.370 / 2.623 2.162 / 2.442 / 2.578 2.186 / 2.421 / 2.518
Register spread, slow (ns)      0.504                 0.416                 0.332
Register spread, fast (ns)      0.580                 0.282                 0.278
SRAM less capture, slow (ns)    -0.356 to -0.003      -0.325 to +0.028      -0.294 to +0.005
Setup / hold before repair (ns) -0.842 / -0.395       -1.444 / -0.546       -1.420 / -0.504
Setup / hold after repair (ns)  -0.274 / +0.049       +0.091 / +0.050       +0.054 / +0.048
Repair buffers / hold buffers   52 / 1,031            112 / 553             103 / 1,030
Slew misses after repair        not read              3                     2
=============================== ===================== ===================== =====================

The register spread meets 0.35 ns at the tree stage. The latest pin misses 2.5 ns by 0.018
ns, and the latest 1% (2.499 to 2.518 ns) are again behind ``_349960_`` and ``_350010_``, now
held by the quadrant node's run to the 16-node, which ends on six to eight buf_16 inputs
(0.118 ns of wire, 0.245 ns of slew). The earliest are the same three ``u_post0.rdata``
registers at 2.186 ns, with both of their upper buffers at buf_1. The SRAMs arrive 0.005 ns
after to 0.294 ns ahead of their capture registers, against 0.2 ns ahead. The two slew misses
are the address pins of ``u_check1`` (0.39 against 0.38 ns), as in flow13 and h6f, and no
tree net drives more than eight loads (seven on the port). The repair added 477 more hold
buffers than on flow13's tree.

Not measured
~~~~~~~~~~~~

- Global route, detailed route, extraction and sign-off were not run on this tree, so its
  routed spread, the port-skew bar and sign-off's clock slew at the typical corner were not
  judged. On t2 routing made the tree 0.25 ns faster and 0.12 ns wider, which would take the
  register spread past 0.35 ns again.
- The slew misses were read in a session of their own (``report_check_types``) with the
  flow's wire values and both corners, not by sign-off.
- The pin move was estimated from the stage delays of flow13's trunk and not built.
- The cause of the remaining early branches (frozen steps) was read from the final sizes.
- Flow12's rows come from ``scripts/measure_targets.tcl`` and its own tree-stage log,
  read in place.
- Why the repair needed 477 more hold buffers than on flow13's tree was not traced.


Global route of h7
~~~~~~~~~~~~~~~~~~

Tree h7 went on to the flow's global-route stage (``make gds BUILD=build/flow NUM_CORES=6`` in
the clone of branch ``tree-h7``), which stopped after its 30 extra iterations:

.. code-block:: text

   Metal4          698478        192961           27.63%             0 /  2 / 26
   Metal5          854510        252361           29.53%             1 /  0 /  1
   Total          2340579        927267           39.62%             1 /  2 / 27
   [ERROR GRT-0116] Global routing finished with congestion.

After five iterations the congested gcells lay over ``u_input1`` (x 0 to 600 um, y 690 to
810 um), and the last one left is at the east mouth of the input channel (x 598 to 605 um,
y 842 to 850 um), where 21 nets, five of them trunk nets of the tree, ask for 20 tracks. This is the class of flow8:
nets that must cross an input bank upright, where no layer runs upright over the SRAMs. Tree
h7 has 96 clock cells in the input banks' area (x below 640 um, y 680 to 1,010 um), where
flow13 has 61. The new ones are the repeaters that split the centre gates' runs, such as
``clkbuf_core_g184_trunk_5`` (buf_16 at 612, 835 um) and ``clkbuf_core_g183_trunk_4`` (buf_8
at 624, 824 um): the midpoint of a run from the centre to the south-west quadrant falls in
the channel's mouth. A fix would hold the split repeaters out of the banks' area and the
channel, as the input-channel blockage holds the logic. It was not tried, so h7 has no routed
figures, and its register spread of 0.332 ns stands at the tree stage only.

Tree h7b
~~~~~~~~

Commit 3ea748e on branch ``tree-h7`` gives each split repeater the other L of its run where
the first midpoint lies within 60 um of an SRAM, and leaves the run whole where both do. The
script's log shows the repeaters at (1,610, 860), (1,056, 435) and (1,055, 1,284) um, and 60
clock cells in the input banks' area, as on flow13. ``make gds BUILD=build/flow NUM_CORES=6``
in the clone of the branch reran the tree stage and global route on flow12's placement:

=========================================== ===================== =====================
Figure                                      h7                    h7b
=========================================== ===================== =====================
clk_core at slow, all pins, min/mean/max    2.159 / 2.421 / 2.518 2.145 / 2.417 / 2.536
Spread, all pins / registers only           0.359 / 0.332 ns      0.391 / 0.348 ns
clk_core at fast, all pins, max / spread    1.495 / 0.299 ns      1.495 / 0.307 ns
Tree stage after repair, setup / hold       +0.054 / +0.048 ns    +0.052 / +0.043 ns
Tree stage hold buffers                     1,030                 1,005
Global route overflow                       27                    0
Routing usage                               39.62%                39.47%
Repair at global route, setup / hold (end)  not reached           +0.019 / +0.050 ns
=========================================== ===================== =====================

The tree stage meets the register skew aim by 2 ps and misses the latest pin by 0.036 ns.
Global route has no overflow, and its repair ended 38 endpoints short of the 0.1 ns setup
margin, at +0.019 ns (``u_turbo.u_siso.u_llr.tree1[214]``).

Detailed routing went on to the routed block with no violations (``make gds``, at 6 threads,
without the ECO stage), and ``scripts/measure_targets.tcl`` read it with the flow's
extraction (``6_final.spef``), beside flow12's final block (main's trunk, after its three ECO
rounds):

=========================================== ===================== =====================
clk_core at slow, flow's extraction         Flow12 ``eco3``       h7b routed
=========================================== ===================== =====================
All pins, min / mean / max                  1.678 / 2.000 / 2.594 1.907 / 2.181 / 2.927
Register skew                               0.863 ns              1.021 ns
98% of all pins within                      1.824 to 2.204 ns     2.078 to 2.301 ns
99% of all pins within                      1.815 to 2.229 ns     2.060 to 2.320 ns
Latest pins                                 input channel's tap   input channel's tap
=========================================== ===================== =====================

On routed wires h7b keeps 98% of the pins within 0.223 ns, against 0.380 ns on main's trunk,
but the input channel's tap (``clkbuf_core_tap547_*``) clocks ``u_input1.rdata`` and
``u_ldpc.u_copy.in0_addr`` and ``in1_addr`` up to 2.927 ns. The tap's nets reach the channel
round the banks, and the script times them on Steiner estimates, so every trunk of this
record meets its tree-stage figures in the core and misses them at that one tap once routed.
The tap's branch must be built for its routed detour, or be driven from the channel's east
mouth, before either aim can be met. Not run on h7b: the ECO stage and sign-off.
