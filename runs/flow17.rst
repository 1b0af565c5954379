Flow17
======

Flow17 is ``make signoff BUILD=build/flow NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 5872811 with an empty build folder, brought to commit d60cda3 before the
tree stage (synthesis, floorplan and placement inputs unchanged), started at 05:53. It is
main's RTL with the SRAM-pin antenna diodes (``flow/macro_diodes.tcl``). The first
session ended with sign-off's ``drc`` still running. In the next session the clone was
brought to commit 13bce61, whose changes touch no stage's input (the content stamps of every
stage held: each recomputed stamp matched the stored one), and ``make signoff`` was started
again at 12:55 in the same build folder with the same command. It reran sign-off and the
project's own checks on the same final block, ``eco3``, whose GDS had the same MD5 sum
(9d1ba6d4d71054e2d5595bdfec56a646) before and after. Sign-off gave SIGNOFF PASS, and every
own check passed (the hand-off views with their checks, the scan shift, the four-state reset
check, the target measurement with one open row of the pending list, and the stricter
antenna check with 0 items); ``make signoff`` ended at 16:20 with exit status 0 after 3 h 25
min. The clone lay beside the locked limits, so ``lock`` applied and passed.

Stages
------

=================== ======= =============================================================
Stage               Ended   Figures
=================== ======= =============================================================
placement           06:22   setup -0.019 ns (ideal clocks, slow), as flow16
clock tree          06:51   2,086 diodes (one for each SRAM input and each gate on an SRAM
                            output); after repair setup -0.818 ns, hold +0.048 ns, as
                            flow16; legalizer max displacement 74.3 um
global route        07:35   no overflow; 428 setup and 211 hold buffers; repair_antennas
                            133 diodes; ``flow/route_diodes.tcl`` 56 more SRAM-pin diodes
detailed route      08:39   no violations, 21 diodes from repair_antennas, 7,156,190 um
routed block        08:54   sign-off's reading: setup -0.423 ns on 13 endpoints (a turbo
                            broadcast net, ``u_turbo.u_schedule.step_data[28]``), hold
                            -0.075 ns on 9 (slow) and 47 (fast, SRAM data inputs), 9 slew
                            and 20 capacitance pins, 5 scan inputs without a buffer
ECO round 1         09:36   33 limit fixes, 11 port buffers, 16 diodes, 343 cells changed;
                            reading: slack passes (+0.0795 / +0.0201 ns), one slew pin:
                            ``u_input1.u_macro/A_DIN[16]`` 0.5987 ns against 0.5952
ECO round 2         10:02   a sg13g2_buf_8 after the pin's sg13g2_buf_16 driver; reading:
                            slack passes (+0.1514 / +0.0410 ns), the same pin 0.6842 ns
ECO round 3         10:35   that sg13g2_buf_8 upsized to sg13g2_buf_16
sign-off (eco3)     --      first session: not ended, ``drc`` running at its end
sign-off (eco3)     14:38   second session, from 12:55: SIGNOFF PASS, 29 checks pass;
                            ``drc`` ended 6,156 s after sign-off's start
own checks          16:20   views with their checks, scan shift, four-state reset,
                            targets, stricter antenna check (59 min at 12 threads): pass;
                            exit status 0
=================== ======= =============================================================

Sign-off
--------

Lines of sign-off's report on ``eco3``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 200 s
   PASS  electrical   19 of 19 items passed, 670 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        39 of 39 items passed, 684 s
   PASS  clocks       16 of 16 items passed, 1059 s
   PASS  lvs          12 of 12 items passed, 2389 s
   PASS  drc          3 of 3 items passed, 6156 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``, written by ``--record``): setup slack +0.151 ns (slow),
hold +0.041 ns (fast; +0.051 ns at slow) over 62,714 endpoints, 1,969,890 um2 of cells,
7,161,399 um of wire, 108.5 mW. ``electrical``'s worst slew pin is
``u_input0.u_macro/A_DIN[30]``, 0.5679 ns against 0.5952 at slow, and its worst capacitance
pin ``u_post1.u_macro/A_DOUT[9]``, 62.4 fF against 64. ``ir`` reads 0.137% (1.65 mV) on VDD.
Sign-off's ``rtl`` check rests 18 of 45,839 compare points on 20,000 random cycles, as its
note says, and ``mutants`` passed at 27 of 30 (control logic 15 of 20) with the eight
survivors of :doc:`mutants`.

.. image:: route_flow17.png

The picture is flow17's final block, ``eco3`` (``scripts/picture.py`` on its DEF, as ``make
picture-routed`` runs it).

The project's own checks
------------------------

.. code-block:: text

   func  slow  endpoints 62561, sign-off 62561, largest difference 0.0016 ns, 0 apart by more than 0.003 ns
   func  fast  endpoints 62561, sign-off 62561, largest difference 0.0038 ns, 0 apart by more than 0.005 ns
   shift fast  endpoints 61060, sign-off 61060, largest difference 0.0038 ns, 0 apart by more than 0.005 ns
   check_layout_views: pass
   turbo_backward       slow    144    0.191     23     17  (the worst recursion loop)
   SCAN PASS
   RESET_X PASS (generic and gate netlists)
   OPEN utilization/start: 0.6068 in 3_1_place_gp_skip_io.odb ... (pending row targets/utilization/start)
   info aims: clk_core latest pin 2.794 ns against at most 2.5 (missed), register skew 0.952 ns against at most 0.35 (missed)
   PASSED: 0 targets missed or not measured, 1 open in the pending list
   antenna_strict: 0 items on 0 gates in .../antenna_strict/antenna.lyrdb
   antenna_strict: PASS (0 gates with a metal ratio from 200 to 220)

Stricter antenna check
----------------------

``scripts/antenna_strict.py`` (the kit's deck with a diode or driver counted only from the
metal that joins it), run by hand on flow17's GDS, outside ``make signoff``:

.. code-block:: text

   base (routed block, 3 threads, 55 min):  antenna_strict: 0 items on 0 gates ... PASS
   eco2 (4 threads):                        antenna_strict: 0 items on 0 gates ... PASS

   eco3 (3 threads, 58 min, the check before its via-ratio mend):
                                            antenna_strict: 0 items on 0 gates ... PASS

The run on ``eco3`` used the check as it stood before its via-ratio mend, which let a via ratio
up to 22 stand; with no item at all, the verdict is the same under the mended check, which
``make signoff`` then ran on the same GDS (above).

Findings
--------

- The diodes cost timing at the SRAM data inputs: the routed block read hold misses at the
  input banks' data pins and slew over the limit at ``A_DIN`` pins, which the ECO rounds
  repaired but for ``u_input1.u_macro/A_DIN[16]``, whose driver sits below the bank at
  (387, 678) um while the pin is on the bank's far edge at (193, 815) um. Buffering at the
  driver (round 2) made it worse. A trial round ``eco3b`` on ``eco2`` with a buffer placed at
  such a far pin passed sign-off's reading of parasitics, slack, electrical and clocks; its
  script change was not committed.
- The ECO rounds added 16, 6 and 3 diodes. Round 1's and round 2's include pins that the
  round moved to new nets (SRAM outputs behind a new limit buffer). The three of round 3, read
  in ``eco3``'s DEF, sit on ``u_check0.macro_dout[51]``, ``u_post1.macro_dout[28]`` and
  ``tie_net_1926``, nets that got a diode in every call: the legalizer sets a diode beyond
  its reach of its pin (15 um from a gate on an SRAM output, the keep-out and 30 um from an
  SRAM input), so the next call adds another (``u_check0.macro_dout[51]`` carries five). The extra diodes add diffusion to those
  nets, which only protects them, and a little capacitance.
