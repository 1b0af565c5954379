Release 1.0
===========

Release 1.0 of ``fec_decoder`` is the commit tagged ``v1.0``, whose message names it as the
release commit. It is the block that ``make signoff`` built as flow7 from a clean clone, at
8 threads: the frozen RTL (commit 545956d), the synthesis that keeps register names and
encoding, the stock clock tree with its delay chains cut back, two ECO rounds on the routed
database, and the hand-off views. Flow7 started from commit 41add64, was stopped once
sign-off had judged its second ECO round, and went on from commit c54fecf. Neither change
touched a stamped input of the flow, and the release commit adds only records and documents
to c54fecf. The run and its figures are in the run record of flow7.

Signed off
----------

``signoff run signoff/fec_decoder.toml`` gave SIGNOFF PASS: 29 checks pass and frozen,
rebuilt, levels, faults and record have nothing to judge. The pending list is empty. Among
the checks are setup (+0.154 ns at the slow corner) and hold (+0.047 ns at the fast corner)
in both modes, the clocks with their port skew (0.475 ns against 0.5), the electrical limits,
the RTL against the final netlist, equivalence, gate-level simulation, coverage, mutants, the
grid and its static drop, antennas, DRC and LVS.

The project's own checks passed on the final block in the same ``make signoff``: the view
checks (layout views, and each shipped SDC in OpenSTA against sign-off's slack at every
endpoint at both corners), the scan trace and shift through all eight chains, the four-state
reset check on the generic and the gate netlist, and the target measurement.

Not signed off, or left out
---------------------------

- Sign-off's own notes: the SRAMs are black boxes in DRC and LVS, density was not checked,
  rtl and equiv compare with ``scan_en`` and ``scan_mode`` at 0, and 20 of 40,976 compare
  points of rtl rest on 20,000 random cycles rather than a proof.
- The clock tree meets sign-off's checks but not the later aim of at most 2.5 ns of insertion
  and 0.35 ns of register spread at the slow corner: clk_core arrives at 4.138 ns on average,
  with 0.811 ns of spread over its register and SRAM clock pins.
- The north pins (APB, scan, clocks and resets) are on Metal2, where the specification places
  them on Metal4.
- Six mutants survive sign-off's mutant run. One is proved equivalent with sby, and five are
  argued equivalent at the ports with undecided or unrun proofs (the mutant record).
- The scan shift check runs with the SRAMs as stubs, since they are on no chain. The
  four-state reset check leaves out timing, scan mode and the SRAM contents.
- Figures at the fast corner that rest on the SRAMs' -55 C models, and the static drop, which
  rests on the SRAMs' abstract supply pins, are estimates (integration notes, Estimates).

Views
-----

``make views`` wrote these from the final block and sign-off's extraction, in flow7's work
folder (``build/flow/views/``). The SHA-256 sums are those of that run.

================================= ================================================================
File                              SHA-256
================================= ================================================================
``fec_decoder.gds``               0e5e15dbdea53bae2e27db29d2e87ae50923ec96f52dffb0aa5a7e86edf71600
``fec_decoder.lef``               79ba3ceea7209848a415f9162671b0390fd5be94e6de5b0c7a58b2efaa32c7c8
``fec_decoder.v``                 981e300cc74bb2c7d102f5b133d4e1191f2153bb003b57114760b8ca96a7442f
``fec_decoder_power.v``           e34429bd237472d762fe11a328e70144d6611c572cad5662c4954368942e462e
``fec_decoder_slow.lib``          7246119d1f7fa681953f4810ac1b3f85b38aa15cee93cb6a7d1fae6cb7713924
``fec_decoder_fast.lib``          c04e0634a6b8b159a22b87e9dfe7f7bf6622772e3ca8bd0094e80631bd99d86d
``fec_decoder_slow.spef``         1f377c05f6626bf3b2873eb77e0d1391eabb3295bf6b137642329ecead63a448
``fec_decoder_fast.spef``         1145240d3ee6b19e74177163c459ab046ea056a6845c91c77330bfe1b7d0bd67
``fec_decoder_func.sdc``          54f25b55293ff554028bd947f403ecb32206b93efa3ea6804617df8f55ce3e18
``fec_decoder_shift.sdc``         98b1a02ca4f6a3bb57705384d816d64c90e7678626f56da6595f96fc8a00f733
``fec_decoder_scan_chains.txt``   4be8a4e4626c1241f287877f276ba3fb87be4aa1f6080cf53ac0d5c3910f19fe
``loop_report.txt``               ff3925238f1a6834260c9b594282ae975535266b941d4350275c69b1f614c685
================================= ================================================================

The layout, the netlists and the SPEF files are not committed. A clean clone of the release
commit builds them with ``make signoff``.

Release run
-----------

With the verdict SIGNOFF PASS, ``signoff run signoff/fec_decoder.toml --release`` ran on the
same block from 03:00 to 04:05, with 4 threads and its own output folder. Its verdict is
SIGNOFF PASS: 30 checks pass, among them record (the run's 19 main figures within 2% of
``runs/signoff.csv``), and frozen, rebuilt, levels and faults have nothing to judge.
