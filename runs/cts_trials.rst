Clock-tree trials
=================

The clock tree of cts1 had 5.2 ns of mean insertion at the slow corner and 1.46 ns of skew
between register and SRAM clock pins, and its setup misses came from that skew (a recompute
path launched at 5.44 ns and captured at about 4.3 ns). The trials below rebuilt the tree on
run1's placement (commit 82d51bd) with the flow's own sequence and no timing repair, one
corner (slow) loaded, placement parasitics, and measured every register and SRAM clock pin.

Cause
-----

Each clock-gate output is a tree of its own, and the gates and SRAMs of a net form its
"macros" tree. The deepest registers sit behind two gates in series (``u_turbo.u_siso_gate``
and then one of the 110 gates that synthesis made inside the SISO), with 24 buffers and two
gates on the way at a buffer distance of 100 um. The latency balancer then delays every other
tree to the latest single sink of that branch, not to its mean, so the 1,806 ungated
registers sat behind chains of up to 35 delay buffers and arrived 0.3 to 1.2 ns after the
deepest groups. Wire resistance is not the cause: a 100 um segment adds about 2 ps against
170 ps a buffer stage.

Trials
------

Skew is the spread of arrivals over register and SRAM clock pins. "Trim" is the post-tree
step now in ``flow/delay_chains.tcl``.

============================== =================== ======= ====== ======== ================== ==================
Trial                          Register insertion  Skew    Clock  Nets     Setup WNS / count  Hold WNS / count
                               min/mean/max (ns)   (ns)    buffers over 8  (ns)               (ns)
============================== =================== ======= ====== ======== ================== ==================
stock, distance 100            4.53 / 5.20 / 5.99  1.455   4,040  0        -1.944 / 859       -1.389 / 1,301
-no_insertion_delay            2.56 / 4.45 / 6.26  3.702   3,738  0        -2.075 / 244       -2.988 / 3,346
distance 200                   3.87 / 4.44 / 5.10  1.237   3,643  4        -1.219 / 479       -1.282 / 1,017
distance 150                   4.28 / 4.86 / 5.63  1.347   3,885  0        -1.622 / 711       -1.325 / 1,191
macro clustering 8 / 400 um    4.49 / 5.06 / 5.79  1.444   4,012  0        -1.814 / 676       -1.359 / 1,167
stock and trim                 4.53 / 4.88 / 5.19  0.657   3,975  0        -1.647 / 426       -0.931 / 416
distance 150 and trim          4.28 / 4.57 / 5.00  0.715   3,822  0        -1.343 / 281       -1.012 / 426
distance 200 and trim          3.87 / 4.15 / 4.48  0.619   3,578  4        -0.921 / 167       -1.143 / 409
============================== =================== ======= ====== ======== ================== ==================

Buffer distances above 150 um leave the roots of small gated trees with 16 to 32 loads, past
the Liberty fanout limit of eight. The delay-buffer derate option and -balance_levels change
nothing in the installed OpenROAD. The flow takes a distance of 150 um and the trim step, the
best setting that keeps every clock net within eight loads.

Not measured in these trials: the fast corner, hold after repair, and routed parasitics. The
remaining depth comes from the nested gates, which only an RTL or gate-cloning change would
remove.

The trim step and the builder's tree for ``clk_core`` were later replaced by a tree of the
project's own, recorded in :doc:`cts_trunk`.
