RC calibration: the flow's wire estimates fitted to sign-off's extraction
==========================================================================

The flow's timing did not follow sign-off's. The clock tree stage read -0.01 to -0.06 ns,
sign-off read -1.03 to -1.39 ns on the routed blocks of flow4 and flow6, and each first ECO
round repaired hundreds of endpoints. The routed block of flow7 (``make signoff`` of commit
41add64, variant base, before any ECO round) was compared with sign-off's extraction of it,
net by net and endpoint by endpoint, and ``flow/parasitics.tcl`` now takes its wire RC from
that fit in place of the platform's values scaled by 1.12.

Sign-off's extraction
---------------------

Sign-off runs one OpenRCX extraction with the kit's rules, with 20 ohm for each cut of Via1
to Via4 (its script in ``signoff_base/parasitics``). Its three SPEF files have the same body
and differ only in the capacitance unit:

.. code-block:: text

   *C_UNIT 1.12 PF   *R_UNIT 1 OHM   slow_1p08V_125C.spef
   *C_UNIT 1 PF      *R_UNIT 1 OHM   typ_1p20V_25C.spef
   *C_UNIT 0.88 PF   *R_UNIT 1 OHM   fast_1p32V_m40C.spef

Resistance is therefore the same at every corner, and the flow's own ``6_final.spef`` is the
typical file. The flow had scaled the platform's resistance along with its capacitance at the
slow corner, which sign-off does not do, and kept the platform's nominal values at the fast
corner, where sign-off takes 12% less capacitance than nominal (the optimistic side for
hold).

Method
------

``scripts/rc_wires.tcl`` reads the routed length of every net on each metal and its vias on
each cut layer from the database's wires. ``scripts/rc_fit.py`` fits each signal net's
total capacitance (ground and coupling) and summed resistance from sign-off's SPEF against
them by least squares, with rows weighted by one over the square root of the net's length.
The fit covers 111,896 signal nets with more than 1 um of wire: 5.98 m of wire on Metal2
to Metal5 and 757,713 vias. ``scripts/rc_timing.tcl`` times a database in the functional
mode, setup at the slow corner and hold at the fast corner, either with the flow's
estimates (global routes of ``5_1_grt.odb``, or Steiner trees) or with sign-off's SPEF on the
routed block. With sign-off's SPEF it gives sign-off's own figures (-0.3456 ns on 3
endpoints, hold -0.1905 ns on 128). ``scripts/rc_slack.py`` compares endpoint slacks and
clock arrivals, and ``make rc-calibration`` runs the four on a build once sign-off has extracted
its routed block.

Fitted values
-------------

"Before" is the flow's values before this change (the platform's, times 1.12 at slow).
Resistance in ohm per um, vias in ohm each:

========= ======= ========= ============= =============
Layer     Fit     Platform  Before, slow  Before, fast
========= ======= ========= ============= =============
Metal2    0.446   2.535     2.839         2.535
Metal3    0.443   1.543     1.728         1.543
Metal4    0.433   0.631     0.707         0.631
Metal5    0.440   0.684     0.766         0.684
Via1-4    20.1    2.0       2.0           2.0
========= ======= ========= ============= =============

Capacitance in fF per um:

========= ========= ========= ========= ========= ============= =============
Layer     Fit,      Fit,      Fit,      Platform  Before, slow  Before, fast
          nominal   slow      fast
========= ========= ========= ========= ========= ============= =============
Metal2    0.1443    0.1616    0.1270    0.1691    0.1894        0.1691
Metal3    0.1757    0.1968    0.1546    0.1828    0.2048        0.1828
Metal4    0.1504    0.1685    0.1324    0.1665    0.1864        0.1665
Metal5    0.1704    0.1909    0.1500    0.0857    0.0960        0.0857
========= ========= ========= ========= ========= ============= =============

The fit at the fast corner is the nominal fit times 0.88, and its resistance equals the slow
corner's, as the SPEF units require. The fitted vias are 20.08, 20.02, 20.09 and 20.06 ohm.
The platform's values carry the vias in the wires: its Metal2 resistance is six times the
extracted one and its vias a tenth of the kit's. Its Metal5 capacitance is half the
extracted one, and Metal5 carries 25% of the signal wire.
The vias matter to resistance: a net of the median length (15 um) has about five vias
(100 ohm) against 7 ohm of wire, and a fit without via terms misses single nets by a factor
of 0.19 to 2.1 (p5 to p95). Via capacitance terms (-0.002 to 0.10 fF per via) move the layer
values by about 5%; the estimator has no via capacitance, so they are left out.

Per net, the fitted capacitance lies within 0.72 to 1.34 of the extracted one (p5 to p95,
median 0.986). The spread comes from coupling, 41% of the signal wire capacitance, which
depends on neighbours that a per-layer value cannot see. Resistance is within 0.3%. The fit is flat over
net length (0.94 to 1.01 of the extraction, summed over each length band). Flow6's routed block
(sign-off's extraction of flow6 base) gives the same values within 2%. The 3,459 clock nets
with the default rule match the signal fit (capacitance 0.983, resistance 1.000); the 560
nets of the clock tree's non-default rule, at twice the spacing, have 0.741 of the fitted
capacitance. The estimator does not see that spacing.

``flow/parasitics.tcl`` sets these nominal values for Metal2 to Metal5 and the vias, scales
the capacitance by 1.12 at slow, 0.88 at fast and 1.0 at typical (the ECO rounds load it),
and sets the Steiner wire RC from the same fit: 0.1633 fF per um of routed signal wire and
1.69 ohm per um (vias included, over the nets of 100 um or more, whose resistance matters),
0.1544 fF and 1.98 ohm per um for clocks. Metal1 keeps the platform's values, since no signal
is routed on it.

Estimates against the extraction
--------------------------------

At global route, on the nets of flow7, at the slow corner (estimate over extraction, sum over
the nets of each length band):

============ ======= ============ ============ ============ ============
Routed um    Nets    C, scale     C, fit       R, scale     R, fit
============ ======= ============ ============ ============ ============
0 to 10      44,624  2.707        2.372        0.669        1.553
10 to 30     26,096  1.643        1.468        0.711        1.358
30 to 100    25,239  1.305        1.209        0.846        1.263
100 to 300   12,459  1.023        1.087        0.907        1.191
300 and more 3,478   0.812        1.032        0.947        1.125
all          111,896 1.147        1.182
============ ======= ============ ============ ============ ============

Per net, the fitted estimate's capacitance has a median of 1.449 and lies within 0.90 to
4.62 of the extraction (p5 to p95), against 1.613 and 0.84 to 5.29 with the scaled values.
The tails have these causes:

- Short nets read high. The nets above p95 have a median of 2.9 um of wire and 0.46 fF; the
  global router counts whole gcells, so their global routes are six times their routed
  length. The same gcell lengths put the nets under 10 um at 2.4 times their capacitance.
  This is the estimator's, and no per-layer value can remove it without making long nets
  optimistic.
- Coupling reads low. The nets under p5 with the fit have a median of 45 um and 59% coupling
  against 35% on all nets. With the scaled values the nets under p5 were the long ones
  (median 194 um), on a Metal5 at half its capacitance.
- Vias read high in resistance. The global routes change layer at gcell boundaries and reach
  every pin through a stack, so the fitted estimate's resistance is 1.1 to 1.6 of the
  extraction's. The scaled values read 0.67 to 0.95, because their vias were 2 ohm.
- Clock nets read high. At global route the clock nets read 1.19 (default rule) and 1.53
  (non-default rule) of the extracted capacitance, so the clock arrives later at all 12,937
  register and macro clock pins: +0.248 ns median, +0.196 to +0.297 ns (p5 to p95), against
  +0.308 and +0.231 to +0.439 ns with the scaled values. Launch and capture move together,
  and the spread is what remains as skew error.

The Steiner estimates (placement, clock tree, and the nets that an ECO round changes) read
0.973 of the extracted capacitance with the fit (1.031 scaled) and 0.95 to 1.00 in every
length band; their resistance reads 1.49 on nets of 300 um or more, where the vias are fewer
per um.

The worst endpoint of sign-off, ``_356555_/GATE`` (a clock gate's enable), hangs on net
``_097944_``: two pins, 1,227 um routed, 905 um of it on Metal5. Sign-off extracts 287 fF at
the slow corner and 3.65 ns of slew at the pin. The estimate read 150 fF with the scaled
values and reads 232 fF with the fit; the net has 25% more capacitance than its layers'
fit, from coupling.

Timing before and after
-----------------------

Flow7's global-routed block (``5_1_grt.odb``) timed with the old and the new
``flow/parasitics.tcl``, beside sign-off on the routed block (``signoff_base/report.json``):

======================================== ========= ========= ========= ========= =========
Timing                                   Setup     Setup     Setup     Hold fast Hold fast
                                         WNS (ns)  endpoints TNS (ns)  WNS (ns)  endpoints
======================================== ========= ========= ========= ========= =========
global route, platform values x 1.12     -0.117    52        -1.82     -0.021    1
global route, fitted values              -0.430    140       -16.00    -0.093    99
Steiner trees, platform values x 1.12    -0.139    6         -0.51     -0.005    1
Steiner trees, fitted values             -0.055    2         -0.11     +0.018    0
sign-off, routed block                   -0.346    3         -0.49     -0.190    128
======================================== ========= ========= ========= ========= =========

Endpoint by endpoint (estimate minus sign-off, over the endpoints within 2 ns of failing in
both):

======================================== ======= ======= ======= ======= =================
Timing                                   Median  p95     p99     Over    Sign-off misses
                                                                 +0.1    below 0.05 at
                                                                         global route
======================================== ======= ======= ======= ======= =================
setup, global route, platform x 1.12     -0.148  +0.453  +0.590  30.0%   0 of 3
setup, global route, fitted              -0.311  +0.034  +0.097  1.0%    2 of 3
hold, global route, platform x 1.12      +0.010  +0.072  +0.110  1.7%    3 of 128
hold, global route, fitted               +0.005  +0.039  +0.060  0.0%    124 of 128
======================================== ======= ======= ======= ======= =================

With the fitted values the global route's worst setup slack lies 0.08 ns below sign-off's,
where it lay 0.23 ns above, and the optimistic tail falls from +0.59 to +0.10 ns (p99). The
view is now pessimistic for most endpoints (-0.31 ns median), from the short nets above, so
repair at global route will do more work than sign-off needs. Hold at the fast corner now
sees most of sign-off's misses, which every routed block so far had left to the ECO round
(110 to 166 endpoints). The Steiner view stays optimistic with either set, and more so with
the fitted values (median +0.07 against -0.05 ns, p95 +0.38 against +0.28 ns), since the
platform's resistance had made up for part of its short lengths. The clock tree stage's
slack is therefore no guide to the routed block's.

On flow6's routed block, whose netlist has the sg13g2_buf_1 cells that drive 260 to 370 fF,
the same comparison with its own fit gave -0.835 ns on 342 endpoints at global route
(scaled: -0.433 ns on 66) against sign-off's -1.387 ns on 365, and 12.1% of the endpoints
within 2 ns read more than 0.1 ns optimistic (scaled: 39.1%).

Repair margins
--------------

- ``SETUP_SLACK_MARGIN`` (repair at global route, now 0.0): 0.1 ns with the fitted values.
  On flow7 1.0% of the near-critical endpoints read more than 0.1 ns better than sign-off,
  0.5% more than 0.15 ns. With the scaled values no margin would have served, since 18% read
  more than 0.3 ns better.
- ``HOLD_SLACK_MARGIN`` (0.05 ns): keep. With the fitted values it catches 124 of flow7's 128
  hold misses at the fast corner, all 128 at 0.1 ns. With the scaled values it caught 3.
- ``ECO_SETUP_MARGIN`` (0.15 ns): keep until a round has run with these values. The round
  estimates the nets that it changes from Steiner trees, and those now read 6% less
  capacitance than with the scaled values (0.973 against 1.031 of the extraction), so the
  round's timer may read further above sign-off than flow6's 0.13 ns.

Not checked
-----------

No block has been built with the new values, so the aim of a routed block within 0.15 ns of
sign-off before any ECO round is shown only by timing flow7's global-routed block, whose
netlist was repaired with the old values. The typical corner takes the nominal fit, as
sign-off's typical SPEF does, and its timing was not compared. Metal1 and TopMetal1
carry no signal wire in this block and were not fitted. The estimator's gcell lengths on
short nets and its blindness to the clock tree's spacing rule are left as they are. Hold
at the slow corner, the shift mode and the electrical limits were not compared; the repair's
10% slew and capacitance margins were set against the old values, and the worst net above
still reads 19% under its extracted capacitance.
``scripts/timing_views.tcl`` (the placed timing of the runs table) still reads the
platform's nominal values at both corners.
