Runs
====

Each row is one run of the full design. Placed runs are timed by ``scripts/placed_timing.tcl``
at the slow corner (1.08 V, 125 C) with 5% derates, 0.22 ns setup uncertainty and ideal
clocks. Hold is not repaired before the clock tree, so its figure is informative. Before
route1, overflow is the global placer's estimate.

========== ======= =========== ========= =========== =========== ============== ===== ============ ============================
Run        Commit  Stage       WNS (ns)  TNS (ns)    Hold (ns)   Placer         DRC   Cell area    Die (um)
                                                                 overflow tiles       (um2)
========== ======= =========== ========= =========== =========== ============== ===== ============ ============================
first      (tree)  placement   -2.985    -3582.3     -0.569      14.1%          none  1,491,783    2211.36 x 1701.00
noabc      ad1b858 placement   -1.717    -2426.3     -0.545      13.5%          none  1,540,295    2235.84 x 1719.90
td         0b283e4 placement   -1.455    -98.6       -0.581      n/a            none  1,495,403    2211.36 x 1701.00
run1       82d51bd placement   -0.017    -0.017      -0.475      11.8%          none  1,560,678    2245.92 x 1727.46
cts1       82d51bd clock tree  -0.240    -3.79       +0.050      n/a            none  1,560,678    2245.92 x 1727.46
route1     82d51bd global rt.  n/a       n/a         n/a         16 (GRT)       none  1,560,678    2245.92 x 1727.46
flow2      ec027dd clock tree  -0.011    n/a         +0.050      0 (GRT)        none  1,540,533    2235.84 x 1719.90
flow3      d7c436b clock tree  -0.011    n/a         +0.050      0 (GRT)        none  1,540,533    2235.84 x 1719.90
flow3      d7c436b routed      -1.356    -29.86      -0.090      0 (GRT)        0     1,540,533    2235.84 x 1719.90
flow4      3ab4113 clock tree  -0.064    n/a         +0.048      0 (GRT)        none  1,540,533    2235.84 x 1719.90
flow4      3ab4113 routed      -1.032    -93.12      -0.114      0 (GRT)        0     1,540,533    2235.84 x 1719.90
flow4      906f11d ECO round 1 -0.099    -0.24       +0.040      0 (GRT)        0     1,540,533    2235.84 x 1719.90
flow4      36cf576 ECO round 2 -0.079    -0.15       +0.047      0 (GRT)        0     1,540,533    2235.84 x 1719.90
flow5      906f11d ECO round 1 -0.276    -2.39       -0.016      0 (GRT)        0     1,540,533    2235.84 x 1719.90
flow4      6250b33 ECO round 3 +0.017    0           +0.048      0 (GRT)        0     1,540,533    2235.84 x 1719.90
flow6      6250b33 routed      -1.387    -148.64     -0.082      0 (GRT)        0     1,540,533    2235.84 x 1719.90
flow6      6250b33 ECO round 1 -0.173    -2.55       -0.028      0 (GRT)        0     1,540,533    2235.84 x 1719.90
flow6      6250b33 ECO round 2 -0.496    -7.17       -0.001      0 (GRT)        0     1,540,533    2235.84 x 1719.90
flow6      af13998 ECO round 3 -0.388    -5.05       +0.028      0 (GRT)        0     1,540,533    2235.84 x 1719.90
flow7      41add64 clock tree  -0.037    n/a         +0.046      0 (GRT)        none  1,543,980    2235.84 x 1719.90
flow7      41add64 routed      -0.346    -0.49       -0.190      0 (GRT)        0     1,543,980    2235.84 x 1719.90
flow7      41add64 ECO round 1 -0.037    -0.11       -0.007      0 (GRT)        0     1,543,980    2235.84 x 1719.90
flow7      41add64 ECO round 2 +0.154    0           +0.047      0 (GRT)        0     1,543,980    2235.84 x 1719.90
trunk t2   79308e4 clock tree  -0.022    n/a         +0.047      n/a            none  1,540,533    2235.84 x 1719.90
flow8      9ff694a clock tree  -0.001    n/a         +0.049      516 (GRT)      none  1,522,879    2235.84 x 1719.90
flow9      03cb404 clock tree  -0.057    n/a         +0.048      750 (GRT)      none  1,522,879    2235.84 x 1719.90
flow10     caab65f clock tree  -0.277    n/a         +0.050      0 (GRT)        none  1,522,879    2235.84 x 1719.90
flow11     caab65f clock tree  +0.036    n/a         +0.050      0 (GRT)        none  1,522,879    2235.84 x 1719.90
tree h6f   c38d126 clock tree  +0.048    n/a         +0.045      0 (GRT)        none  1,522,879    2235.84 x 1719.90
flow10     caab65f routed      +0.015    0           -0.035      0 (GRT)        0     1,522,879    2235.84 x 1719.90
flow10     caab65f ECO round 1 +0.154    0           -0.046      0 (GRT)        0     1,522,879    2235.84 x 1719.90
flow10     caab65f ECO round 2 +0.154    0           -0.030      0 (GRT)        0     1,522,879    2235.84 x 1719.90
flow10b    7c88591 ECO round 3 +0.154    0           +0.051      0 (GRT)        0     1,522,879    2235.84 x 1719.90
flow13     d2a11c5 clock tree  +0.091    n/a         +0.050      0 (GRT)        none  1,522,879    2235.84 x 1719.90
tree h7    2fd9a8b clock tree  +0.054    n/a         +0.048      27 (GRT)       none  1,522,879    2235.84 x 1719.90
tree h7b   3ea748e clock tree  +0.052    n/a         +0.043      0 (GRT)        none  1,522,879    2235.84 x 1719.90
tree h7b   3ea748e routed      n/m       n/m         n/m         0 (GRT)        0     1,522,879    2235.84 x 1719.90
flow12     e4e3431 routed      +0.015    0           -0.035      0 (GRT)        0     1,522,879    2235.84 x 1719.90
flow12     e4e3431 ECO round 3 +0.154    0           +0.051      0 (GRT)        0     1,522,879    2235.84 x 1719.90
flow14     90d4b53 placement   -0.019    -0.029      -0.445      n/a            none  1,717,907    2235.84 x 1719.90
flow14     90d4b53 clock tree  -0.818    n/a         +0.048      0 (GRT)        none  1,717,907    2235.84 x 1719.90
flow14     90d4b53 routed      -0.046    -0.163      -0.021      0 (GRT)        0     1,717,907    2235.84 x 1719.90
flow14     90d4b53 ECO round 1 +0.161    0           +0.044      0 (GRT)        0     1,717,907    2235.84 x 1719.90
flow15     592847e placement   -0.019    -0.029      -0.445      n/a            none  1,717,907    2235.84 x 1719.90
flow15     592847e clock tree  -0.818    n/a         +0.048      0 (GRT)        none  1,717,907    2235.84 x 1719.90
flow15     592847e routed      -0.046    -0.163      -0.021      0 (GRT)        0     1,717,907    2235.84 x 1719.90
flow15     592847e ECO round 1 +0.161    0           +0.044      0 (GRT)        0     1,717,907    2235.84 x 1719.90
flow15     592847e ECO round 2 +0.161    0           +0.051      0 (GRT)        0     1,717,907    2235.84 x 1719.90
flow16     7688535 placement   -0.019    -0.029      -0.445      n/a            none  1,717,907    2235.84 x 1719.90
flow16     7688535 clock tree  -0.818    n/a         +0.048      0 (GRT)        none  1,717,907    2235.84 x 1719.90
flow16     7688535 routed      -0.046    -0.163      -0.021      0 (GRT)        0     1,717,907    2235.84 x 1719.90
flow16     7688535 ECO round 1 +0.158    0           +0.044      0 (GRT)        0     1,717,907    2235.84 x 1719.90
flow17     d60cda3 routed      -0.423    -2.556      -0.075      0 (GRT)        0     1,717,907    2235.84 x 1719.90
flow17     d60cda3 ECO round 2 +0.151    0           +0.041      0 (GRT)        0     1,717,907    2235.84 x 1719.90
flow17     13bce61 sign-off    +0.151    0           +0.041      0 (GRT)        0     1,717,907    2235.84 x 1719.90
========== ======= =========== ========= =========== =========== ============== ===== ============ ============================

The routed row is signoff's timing with extracted parasitics (slow corner for setup, the
worst corner for hold) and the detailed router's DRC count. Cell area is the standard-cell
area after scan replacement that sizes the outline. The first
run used the working tree just before commit ad1b858, with the same decoders. From route1 on,
the overflow column gives global routing's overflow. Flow2 and flow3 carry the frozen RTL
(545956d); the commit is that of the flow. Records: :doc:`first_placements` (first, noabc,
td), :doc:`place_run1` (run1, cts1), :doc:`route1`, :doc:`cts_trials` and :doc:`flow3`
(flow2, flow3), :doc:`flow4` (flow4, flow5), :doc:`flow6`, :doc:`flow7` (release 1.0) and
:doc:`cts_trunk` (trunk t2, the tree stage on flow7's placement, and flow8 and flow9, the tree
stage and global route of the one-gate RTL), and :doc:`flow12` (the same flow, repeated in full from a clean clone of main), :doc:`flow14` (the RTL that stops on the zero syndrome, through the routed block and its ECO rounds), :doc:`flow15` (the same RTL through the three ECO rounds and sign-off, which the session's end cut off), :doc:`flow16` (the same RTL with the corrected ECO limit fixes, to SIGNOFF PASS), :doc:`flow17` (the same RTL with antenna diodes at the SRAM pins, to SIGNOFF PASS on its third ECO round's block; its sign-off row names the commit that the build folder was brought to before sign-off ran again), :doc:`flow10` (flow10, the one-gate RTL through
``make signoff``, flow10b, its third ECO round and sign-off, and flow11, its placement with the input channel at 15%). Tree h6f, the tree
stage on flow11's placement with each larger gate on its own copy of the H-tree (branch
``tree-h6``), is in :doc:`cts_trunk`, as is flow13, trunk h6 on flow12's placement to global route (branch
``tree-h6b``), and trees h7 and h7b, the tree stage on flow12's placement with the sizing pass of branch
``tree-h7``. The synthesis trials for sign-off's RTL comparison are in
:doc:`rtl_trials`, and the first hand-off views with their checks, made on flow6's ``eco3``
and flow7's routed block, in :doc:`views_flow6`. The proofs of the mutants that sign-off's
bench left alive are in :doc:`mutants`, and the reset check's runs on gate netlists in
:doc:`reset_x_gates`. The flow's wire RC was fitted to sign-off's extraction of flow7's routed
block in :doc:`rc_calibration`. Flow4's rows after routing are sign-off's timing; the ECO
rounds are stages on the routed database, with the commit of their scripts.
