Flow17
======

Flow17 is ``make signoff BUILD=build/flow NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 5872811, brought to commit d60cda3 before the tree stage (synthesis,
floorplan and placement inputs unchanged), with an empty build folder, started at 05:53. It
is main's RTL with the antenna diodes of issue 26 (``flow/macro_diodes.tcl``). The session
ended with sign-off's ``drc`` still running, so flow17 has no verdict and its own checks in
``make signoff`` never ran; the figures below are those that were read.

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
sign-off (eco3)     --      not ended: every check that ended passed, electrical, slack,
                            clocks, antenna, lvs, rtl, gatesim, mutants among them; drc
                            was running at the session's end
=================== ======= =============================================================

Stricter antenna check
----------------------

``scripts/antenna_strict.py`` (the kit's deck with a diode or driver counted only from the
metal that joins it), run by hand on flow17's GDS, outside ``make signoff``:

.. code-block:: text

   base (routed block, 3 threads, 55 min):  antenna_strict: 0 items on 0 gates ... PASS
   eco2 (4 threads):                        antenna_strict: 0 items on 0 gates ... PASS

It was not run on ``eco3``, which differs from ``eco2`` by one resized buffer and three
diodes.

Findings
--------

- The diodes cost timing at the SRAM data inputs: the routed block read hold misses at the
  input banks' data pins and slew over the limit at ``A_DIN`` pins, which the ECO rounds
  repaired but for ``u_input1.u_macro/A_DIN[16]``, whose driver sits below the bank at
  (387, 678) um while the pin is on the bank's far edge at (193, 815) um. Buffering at the
  driver (round 2) made it worse. A trial round ``eco3b`` on ``eco2`` with a buffer placed at
  such a far pin passed sign-off's reading of parasitics, slack, electrical and clocks; its
  script change was not committed.
- Each ECO round re-adds three diodes, so three pins stay out of the diode reach after the
  legalizer; not traced.
- The layout picture of flow17 was not made.
