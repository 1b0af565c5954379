Flow15
======

Flow15 is ``make signoff BUILD=build/flow NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 592847e, with an empty build folder, started at 05:34 on a machine with
15 cores. Its RTL, constraints and flow scripts are those of flow14 (commit 90d4b53,
:doc:`flow14`); the Makefile differs in one rule: an ECO round whose sign-off reading of the
block before it passes ``parasitics``, ``slack``, ``electrical`` and ``clocks`` copies that
block instead of repairing it (``scripts/eco_reading_clean.sh``). CI ran beside it from
05:36 to 06:01 at low priority (``nice -n 19``); a run repeats exactly at a fixed thread
count, and flow15's figures equal flow14's wherever both printed them. The cell area in flow15's rows of
the run table is flow14's figure; flow15's was not read on its own.

Stages
------

=================== ======= =============================================================
Stage               Ended   Figures
=================== ======= =============================================================
synthesis           05:40   2,894,585 um2 of cells, as flow14
floorplan           05:41
placement           05:58   setup -0.019 ns (ideal clocks, slow, placement parasitics),
                            as flow14
clock tree          06:17   after repair setup -0.818 ns, hold +0.048 ns, as flow14
global route        06:48   no overflow; 159 hold buffers, as flow14
detailed route      07:56   no violations (1 h 8 min), antenna check clean
routed block        08:15   sign-off's reading (parasitics, slack, electrical, clocks):
                            setup -0.0463 ns on 5 endpoints, hold -0.0210 ns at fast on
                            4, 21 pins over the capacitance limit and 10 over the slew
                            limit at slow, 5 scan inputs without a port buffer; clocks
                            pass (as flow14)
ECO round 1         09:01   its timer: setup +0.163 ns, hold +0.048 ns; 11 port buffers,
                            189 cells new, moved, resized or removed, 210 nets routed
                            again (as flow14)
``eco``, sign-off   09:09   setup +0.1615 ns, hold +0.0444 ns; parasitics, slack and
                            clocks pass; electrical fails on one pin,
                            ``u_post1.u_macro/A_DOUT[20]`` at 64.49 fF (at most 64), so
                            round 2 runs
ECO round 2         09:46   its timer: setup +0.161 ns, hold +0.051 ns; 4 hold buffers,
                            6 cells changed, 6 nets routed again; ``eco_limits.tcl``:
                            no pin over a limit, no fix
``eco2``, sign-off  09:53   setup +0.1615 ns, hold +0.0506 ns; electrical fails on the
                            same pin at 64.49 fF, so round 3 runs
ECO round 3         10:31   1 cell changed, 1 net routed again; ``eco_limits.tcl``: no
                            pin over a limit, no fix
sign-off            not     every check but ``drc`` had ended by 11:30: ``electrical``
                    ended   fails on the same pin; the 28 others pass or do not apply;
                            ``lvs`` passed in 2,125 s. The session ended at about 11:45
                            with ``drc`` still running, which stopped the run: flow15 has
                            no verdict, and ``make views``, the scan shift, the four-state
                            reset check and the target measurement never ran on it
=================== ======= =============================================================

A trial round outside make, ``eco4`` (the ECO scripts of commit 7688535 on ``eco3`` with
sign-off's extraction of it, 8 threads), made six limit fixes: a ``sg13g2_buf_8`` after
each of four SRAM outputs and two upsized drivers. The session ended before its sign-off
reading had been read, so its result is unknown, and nothing of it is in the repository
but this note.

The pin that no round repaired
------------------------------

Sign-off reads 64.49 fF on ``u_post1.u_macro/A_DOUT[20]`` at slow, against the SRAM's limit
of 64 fF, on ``eco``, ``eco2`` and ``eco3``: the net ``u_post1.macro_dout[20]`` runs about
235 um west from the SRAM output at x 1,677 um to one load, ``u_post1.rdata[20]`` at
x 1,442 um (61.9 fF of wire, 2.6 fF of pin). A plain OpenROAD session on ``eco2``'s database
with sign-off's slow extraction of it (``read_spef``, the slow Liberty of the cells and
SRAMs) gives the same figures: ``report_check_types -max_capacitance -verbose -net`` on
that net prints a capacitance of 0.0645 pF against 0.0640, slack -0.0005 pF, VIOLATED, and
``report_check_types -max_capacitance`` names the pin as the design's worst. But
``report_check_types -max_capacitance -violators``, with or without ``-digits 6``, lists no
pin, and ``sta::max_capacitance_violation_count`` returns 0. ``flow/eco_limits.tcl`` takes
its pins from the ``-violators`` report, so it saw no pin over a limit in rounds 2 and 3,
and ``repair_design``, which estimates the nets from Steiner trees in the round, did not
touch the net either. The timer appears to count a capacitance miss of under 1 fF as no
miss; this is read from its output, not from its source, which is not on this machine.
The cause therefore lies in the project's ECO script, not in sign-off: the script must
find such pins by the slack that the verbose check prints (or by a margin below the
limit); the round then puts a ``sg13g2_buf_8`` beside the SRAM output, as the script does
for any driver that is not a buffer or an inverter.

.. image:: route_flow15.png

The picture is flow15's final block, ``eco3`` (``scripts/picture.py`` on ``eco3/6_final.def``).
