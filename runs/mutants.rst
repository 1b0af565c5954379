Surviving mutants
=================

Sign-off's mutants check on the post-freeze RTL (specification, Changes after freeze), run in
CI on RTL files identical to those of commit caab65f, caught 28 of 30 mutants over all modules
(93%, at least 85) and 16 of 20 in control logic (80%, at least 70, with 3 more proved
equivalent by sign-off), and passed both bars. Six mutants survived:

====== ================================================ ==========================================
Number Mutant                                           Why the ports cannot see it
====== ================================================ ==========================================
2      check_codec.sv:41, ``reduce_or`` of the ``2'd2`` Bit 5 of lane 0's saved signs is
       item stuck at 1 (lane 0 ``old_signs``)           overwritten by the upper load before edge
                                                        5 is read
27     turbo_schedule.sv:739, bit 0 of the constant in  The extra backward update lands after the
       ``backward_length - 5'd1`` inverted              LLR unit has taken beta, and the next
       (``backward_step``)                              window's init reloads the metric
99     ldpc_decoder.sv:199, ``start`` stuck at 1 for    ``rate`` changes only in IDLE, where every
       ``rate``                                         reader of it is idle, and the start edge
                                                        loads the same value
100    turbo_schedule.sv:834, ``!hard`` stuck at 1 in   Two extra row reads in the last pass end
       ``row_reader_begin``                             before the pass does, and the next
                                                        codeword clears the row buffer
107    decoder_control.sv:102, ``dispatch`` inverted    ``head_code`` one cycle before a dispatch
       for ``start_code``                               equals ``head_code`` at it, since two
                                                        dispatches are never adjacent
108    turbo_siso.sv:251, ``backward_enable &&          The branch metrics are used only by a
       backward_read`` stuck at 1 for                   backward step, which follows a backward
       ``backward_branch``                              read, and both copies load the same
                                                        metrics at that read
====== ================================================ ==========================================

The first five are the frozen RTL's survivors at their new lines (:doc:`flow6` gives their
arguments). The frozen RTL's ``lane_enable`` mutant is not in this draw, since no mutant in
``mutants.csv`` touches ``lane_enable``, which is now a register for each lane. Mutant 108 is
new. It loads ``backward_branch`` in every cycle, where the RTL loads it only with a backward
read.

No bench test can kill a mutant that is equivalent at the ports, because the bench sees only
the ports, so each survivor was taken to a proof with sby.

Proof harnesses
---------------

Each survivor is written as a text edit of a copy of the RTL (``tb/formal/mutants.py``), from
its description in sign-off's ``mutants.csv`` and its mutated netlist. ``tb/formal/prove.py``
builds each proof. A harness instantiates the clean module and the mutated copy side by side
with shared inputs, and asserts in every cycle after the first that their outputs are equal.
Reset is held in the first cycle, and registers without a reset start at zero in both copies,
as in sign-off's own proofs. ``abc pdr`` either proves the assertion for every reachable state
or returns a trace.

``tb/formal/decoder_equiv.sv`` compares an LDPC or turbo decoder with its mutant at all of its
ports. The SRAM pins follow the macros' own rule: an address counts only while ``ce`` is high,
``we`` only with ``ce``, and write data only in a write. The read data are free inputs shared
by both copies, which covers every SRAM content, since both copies read the same word as long
as their pins agree. Reads past the end of a memory whose depth is no power of two, and
indexed selects past the end of a vector, read zero in both copies.

The decoders have no clock gate cell in the RTL, because the lanes, the SISO and the packer
run on ``clk`` with the decode or pass enable in their registers' enables, so the proofs take
the RTL as it is. ``tb/formal/one_clock.py`` stops a proof if any register of the elaborated
design has another clock than the harness's, or if any cell is a black box.

Mutant 100 raises ``chk_ce`` for two reads that the clean copy does not make, so it is not
equal at the check memories' pins although no memory changes. Its harness gives each copy its
own read data from the check memories (``tb/formal/read_model.sv``) and compares only their
writes. A read returns any word, both copies get the same word when they read one address in
the same cycle, the macro output holds until the next read, and the memory wrapper's capture
register adds its cycle. A read by the other decoder, which reaches both copies alike, can
replace the output at any cycle.

``tb/formal/start_code_equiv.sv`` holds the input buffer as built and two copies of
``decoder_control`` behind it. ``start_code`` is compared only in a cycle with ``ldpc_start``
or ``turbo_start``, and every other output of ``decoder_control`` in every cycle. The only
reader of ``start_code`` in the RTL is the LDPC decoder's ``rate`` register, which loads it in
IDLE under ``start`` (``ldpc_decoder.sv``, lines 199 to 201). The turbo decoder has the port
and leaves it unread.

The register lemma (``tb/formal/lemmas.py``) asserts every register of the clean copy equal
to its twin, except the registers that the mutant is expected to change. An excepted register
can still be asserted equal while a signal of the clean copy is high, and one signal can be
asserted to imply another. The lemma only adds to what is proved, so a pass with it is a pass
without it, and a failed lemma is reported as undecided with the signals that differ.

========== ====================================================================================
Mutant     Registers excepted from the lemma
========== ====================================================================================
2          lane 0's ``saved_signs``
27         ``backward_acs`` and ``backward_metric`` of the SISO
99         ``rate``, the copy unit's ``land_quarter``, the schedule's ``lookup_entry``,
           ``read_bank``, ``read_address`` and ``read_rotation``, the 25 pipeline tokens, the
           output unit's ``pipe_bank`` and the rotator's output register ``lane_posteriors``,
           which load in every cycle from ``rate`` or from tokens that it shapes
100        the schedule's row reader and row buffer registers, ``chk_ce`` and ``chk_addr``
107        none (no lemma)
108        ``backward_branch``, which is asserted equal while ``backward_acs`` is high, with
           ``backward_acs`` asserted to imply ``backward_enable``
========== ====================================================================================

Planted faults
--------------

Each harness was seen to fail on a planted fault (``tb/formal/run_proofs.sh --bad``, which
``make bad-inputs`` runs), at commit 09a5571 with the settings of the proofs below. The faults
of the turbo harnesses carry their mutant's edit and lemma, so the harness is the one that the
mutant's proof uses. The clock check is run on the ``start_code`` harness with one register
moved to ``rst_n``.

================================================================ =====================================
Planted fault                                                    Result
================================================================ =====================================
``start_code`` loaded on turbo dispatches alone                  counterexample at step 254, 43 s
LDPC ``can_start`` also high in COPY                             counterexample at step 2, 134 s
turbo ``can_start`` also high under ``start``, with mutant 108   counterexample at step 2, 300 s
``chk2_we`` tied low, with mutant 100 (own read data)            counterexample at step 12, 323 s
a register of the ``start_code`` harness clocked by ``rst_n``    ``one_clock.py`` stops on it
================================================================ =====================================

Outcome
-------

Each proof ran ``tb/formal/prove.py`` with a limit of 1800 s (``PROOF_SECONDS``), one thread,
in clean clones of commit 9013922 (mutants 107 and 2), commit 9d1b942 (mutants 99, 100 and 27)
and commit 148478a (mutant 108), with work folders
``/var/cache/fec_decoder/h_proofs/proofs_COMMIT``. The commits differ only in the lemmas of
mutants 99 and 108 and in how lemmas are written. The limit includes sby's model build, which
takes about two minutes for the LDPC harness and three for the turbo harness.

====== ============ ===============================================================================
Mutant Outcome      Figures
====== ============ ===============================================================================
107    proved       PDR proved it in 23 s
108    undecided    timeout after 1802 s at PDR frame 41, lemma over 473 register pairs and the
                    two invariants; 1 of 19 assertions proved (one 9-bit branch metric)
2      undecided    timeout after 1802 s at PDR frame 43, lemma over 474 register pairs
99     undecided    timeout after 1802 s at PDR frame 43, lemma over 440 register pairs
100    undecided    timeout after 1801 s at PDR frame 11, lemma over 478 register pairs, own read
                    data of the check memories
27     undecided    timeout after 1801 s at PDR frame 11, lemma over 487 register pairs
====== ============ ===============================================================================

The PDR frame is the depth to which the engine had shown that no trace from reset reaches a
difference. It is a bound, not a proof, and none of the undecided proofs closed its induction.
An undecided proof stays undecided in ``make proofs``, which fails while any of them does.

The first run of mutant 99, at commit 9013922, failed its lemma at step 8 (338 s): the
rotator's output register ``lane_posteriors`` loads in every cycle through the rotation of a
token shaped by IDLE's ``rate``, and lane 1's posterior input followed it. Commit 9d1b942
excepts ``lane_posteriors`` too, and the run above is the one with that lemma. The first run of
mutant 108, at commit 9013922 with ``backward_branch`` simply excepted, was undecided after
1802 s at PDR frame 11. With the two invariants of its argument asserted (commit 148478a) PDR
went on to frame 41 in the same time. It proved the guarded equality of one of the 16 branch
metrics in frame 1 and left the other 15, the implication and the outputs open.

Why five stay as argued
-----------------------

No directed test was added for any of the five, because each is equivalent at the ports by
the argument in the table of survivors, and the bench sees only the ports. The proofs were
the way open, and they did not finish.

- ``check_codec`` sign bit (2). No register outside lane 0's saved signs differs within 43
  cycles of reset. The mutant acts much later, since field bit 15 is zero in the first
  iteration and the bit can differ only from the second one, about a thousand cycles into a
  decode. Why the bit is never read (the upper load of the next cycle rewrites it) is a
  property of the token pipeline that PDR did not find.
- ``backward_step`` (27). The extra update changes the backward metrics, and the reason they
  are harmless is the turbo schedule's window timing (the LLR unit takes beta first, and the
  next window's init reloads it), which PDR did not find over the turbo decoder's registers.
- ``rate`` (99). The lemma held to frame 43 with the registers that load from ``rate`` in
  IDLE excepted. A proof has to carry the valid bits of the whole LDPC pipeline, which show
  that those registers are never used while they differ.
- ``row_reader`` (100). The harness with each copy's own read data builds and fails on its
  planted fault, but the extra reads happen in the last pass, thousands of cycles after a
  start, and the reason their data go unused (the next codeword clears the row buffer) was
  not found by PDR.
- ``backward_branch`` (108). The RTL loads ``backward_branch`` only with a backward read, and
  the metric update that uses it (``backward_acs``) follows such a read. The proof rests on
  two invariants, which its lemma asserts: ``backward_acs`` implies equal branch metrics in
  both copies, and ``backward_acs`` is low whenever ``backward_enable`` is. The second holds
  because the enable falls only when a codeword's last pass ends, after the packer has
  written its last word, so no backward read is then in flight. PDR reached frame 41 without
  showing either of them inductive. That needs the relation between the packer's and the
  backward unit's counters, which PDR did not find.

Frozen RTL
----------

The proofs first ran on the frozen RTL (commit 783a7e0, 1200 s each, one thread), with the
decoders' clock gates turned into register enables. Of the six survivors of flow6, the
``start_code`` mutant was proved in 17 s. The ``check_codec`` sign bit (PDR frame 35), the
``backward_step`` constant (frame 11) and ``lane_enable`` (frame 31) were undecided after
1200 s, the ``rate`` lemma failed at step 3, and the row reader was not run, because that
harness judged the extra reads at the check memories' pins. The ``check_codec`` mutant of
that run raised bit 5 only in class 3, where sign-off's mutant of the current RTL raises it
in classes 0 and 3.

``signoff run signoff/fec_decoder.toml --only design,bench,coverage,mutants -j 2`` on commit
d3d4f4f (frozen RTL and bench) gave 27 of 30 (90%) and 17 of 20 in control logic (85%, 3
proved equivalent by sign-off) with the same six survivors. Sign-off's own proof of each
mutant runs on the whole block within its time limit, so the ``start_code`` mutant stays among
its survivors although it is proved here.
