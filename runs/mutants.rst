Surviving mutants
=================

Sign-off's mutants check on the RTL of commit 066b0d6 with the testbench of commit 18b10df
(``signoff run signoff/fec_decoder.toml --only design,bench,mutants -j 3 --out build/so_mut``,
1,059 s) caught 27 of 30 mutants over all modules (90%, at least 85) and 15 of 20 in control
logic (75%, at least 70, with 3 more proved equivalent by sign-off), and passed both bars. The
draw is the same as that of the run before the testbench change, which left ten survivors.

=========================== ================= =================
Testbench                   All modules       Control logic
=========================== ================= =================
before commit 18b10df       26 of 30 (86.7%)  14 of 20 (70%)
commit 18b10df              27 of 30 (90%)    15 of 20 (75%)
=========================== ================= =================

Two survivors of the earlier testbench are caught by checks that it lacked. Each was run once
on the mutant with the mutant bench of sign-off's netlist, and each passes on the RTL.

====== ================================================ ==========================================
Number Mutant                                           Check and failure on the mutant
====== ================================================ ==========================================
12     ldpc_decoder.sv:200, ``kill_tag`` stuck at 0 in  ``early_stop``: ldpc12_spread codeword 2
       ``tag == dead_tag``                              stops after 3 iterations and ends 3,684
                                                        cycles after its last beat, against 3,673
                                                        at a limit of 3 without early stop
99     config_receiver.sv:90, ``take_config &&          ``config_edge``: ldpc12_spread codeword 0,
       link_rst_n`` inverted for                        whose first beat is taken in the cycle in
       ``config_early_stop``                            which the core takes a CONFIG that clears
                                                        early_stop, decodes 10 iterations
                                                        (``dec_status`` 0x68, expected 0x50)
====== ================================================ ==========================================

The kill is keyed to the parity of the next iteration, so a ``kill_tag`` stuck at 0 is right
after an even count. ldpc12_noisy codeword 0 stops after 8 iterations, and the check now also
runs a codeword that stops after an odd count. The mutant of ``config_early_stop`` loads the
APB side's held copy in every cycle but the take cycle, so it holds the new early_stop two
cycles before the core takes CONFIG. The boundary check of the interface (a CONFIG value that
reaches the core in the cycle of a first beat applies to the next codeword) had only been run
on a change of rate.

Eight mutants survive:

====== ================================================ ==========================================
Number Mutant                                           Why the ports cannot see it
====== ================================================ ==========================================
2      check_codec.sv:41, ``reduce_or`` of the ``2'd2`` Bit 5 of lane 0's saved signs is
       item stuck at 1 (lane 0 ``old_signs``)           overwritten by the upper load before edge
                                                        5 is read
15     config_receiver.sv:99, ``clear_acknowledge``     In a link reset ``take_clear`` is high,
       never reset                                      so the first ``clk_core`` edge loads the
                                                        reset value of ``clear_request_sync``
                                                        while ``counter_clear`` is held in reset,
                                                        before the APB side's synchronizer leaves
                                                        its own reset
27     turbo_schedule.sv:739, bit 0 of the constant in  The extra backward update lands after the
       ``backward_length - 5'd1`` inverted              LLR unit has taken beta, and the next
       (``backward_step``)                              window's init reloads the metric
100    ldpc_decoder.sv:222, ``start`` stuck at 1 for    ``rate`` changes only in IDLE, where every
       ``rate``                                         reader of it is idle, and the start edge
                                                        loads the same value
101    turbo_schedule.sv:834, ``!hard`` stuck at 1 in   Two extra row reads in the last pass end
       ``row_reader_begin``                             before the pass does, and the next
                                                        codeword clears the row buffer
103    ldpc_lane.sv:103, ``lane_enable[5]`` stuck at 1  The extra loads of lane 5's ``q1`` happen
       for ``q1``                                       outside DECODE, and the value left in
                                                        ``q1`` moves on with a token that is not
                                                        valid
108    decoder_control.sv:102, ``dispatch`` inverted    ``head_code`` one cycle before a dispatch
       for ``start_code``                               equals ``head_code`` at it, since two
                                                        dispatches are never adjacent
109    turbo_siso.sv:251, ``backward_enable &&          The branch metrics are used only by a
       backward_read`` stuck at 1 for                   backward step, which follows a backward
       ``backward_branch``                              read, and both copies load the same
                                                        metrics at that read
====== ================================================ ==========================================

Six of them are the survivors of the earlier RTL at their new lines and numbers. Mutant 15 is
argued, not proved, to be equivalent at the ports while the clocks run as the interface states
them (``clk_core`` no slower than ``clk_apb``). Either reset pin clears both sides of the CLEAR
handshake at once, the core side's synchronized reset lasts at least one ``clk_core`` edge, and
the APB side leaves its reset two ``clk_apb`` edges after the pin rises, so the APB side never
samples the unreset acknowledge. The sequence that would show it (CLEAR written once, a
codeword counted, the APB side reset alone, the counters read) is the ``apb_reset`` phase "APB
reset after a CLEAR", and the mutant passes it.

No bench test can kill a mutant that is equivalent at the ports, because the bench sees only
the ports, so the survivors were taken to proofs with sby. The proof names below are those of
``tb/formal/mutants.py``: ``codec_sign`` (2), ``backward_step`` (27), ``ldpc_rate`` (100),
``row_reader`` (101), ``lane_q1`` (103), ``start_code`` (108) and ``backward_branch`` (109).
Mutant 15 has no proof harness, because its argument spans both clocks.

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

The ``row_reader`` mutant raises ``chk_ce`` for two reads that the clean copy does not make, so it is not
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

=============== ===============================================================================
Proof           Registers excepted from the lemma
=============== ===============================================================================
codec_sign      lane 0's ``saved_signs``
backward_step   ``backward_acs`` and ``backward_metric`` of the SISO
ldpc_rate       ``rate``, the copy unit's ``land_quarter``, the schedule's ``lookup_entry``,
                ``read_bank``, ``read_address`` and ``read_rotation``, the 25 pipeline tokens,
                the output unit's ``pipe_bank`` and the rotator's output register
                ``lane_posteriors``, which load in every cycle from ``rate`` or from tokens that
                it shapes
row_reader      the schedule's row reader and row buffer registers, ``chk_ce`` and ``chk_addr``
lane_q1         lane 5's ``q1``, ``q2``, ``magnitude2``, ``negative2``, minimum loop registers,
                delay line and ``updated`` registers, which load from ``q1`` in DECODE
start_code      none (no lemma)
backward_branch ``backward_branch``, which is asserted equal while ``backward_acs`` is high, with
                ``backward_acs`` asserted to imply ``backward_enable``
=============== ===============================================================================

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
turbo ``can_start`` also high, with the backward_branch mutant   counterexample at step 2, 300 s
``chk2_we`` tied low, with the row_reader mutant (own reads)     counterexample at step 12, 323 s
a register of the ``start_code`` harness clocked by ``rst_n``    ``one_clock.py`` stops on it
================================================================ =====================================

Outcome
-------

Each proof ran ``tb/formal/prove.py`` with a limit of 1800 s (``PROOF_SECONDS``), one thread.
The proofs of the earlier survivors ran in clean clones of commit 9013922 (``start_code`` and
``codec_sign``), commit 9d1b942 (``ldpc_rate``, ``row_reader`` and ``backward_step``) and commit
148478a (``backward_branch``), with work folders ``/var/cache/fec_decoder/h_proofs/proofs_COMMIT``,
on the RTL of those commits, which is older than commit 066b0d6. They were not run again on the
current RTL. The commits differ only in the lemmas of ``ldpc_rate`` and ``backward_branch`` and
in how lemmas are written. ``lane_q1`` ran at commit 7784a2d on the RTL of commit 066b0d6, with
the work folder ``build/proofs``. The limit includes sby's model build, which takes about two
minutes for the LDPC harness and three for the turbo harness.

=============== ============ ======================================================================
Proof           Outcome      Figures
=============== ============ ======================================================================
start_code      proved       PDR proved it in 23 s
backward_branch undecided    timeout after 1802 s at PDR frame 41, lemma over 473 register pairs
                             and the two invariants; 1 of 19 assertions proved (one 9-bit branch
                             metric)
codec_sign      undecided    timeout after 1802 s at PDR frame 43, lemma over 474 register pairs
ldpc_rate       undecided    timeout after 1802 s at PDR frame 43, lemma over 440 register pairs
row_reader      undecided    timeout after 1801 s at PDR frame 11, lemma over 478 register pairs,
                             own read data of the check memories
backward_step   undecided    timeout after 1801 s at PDR frame 11, lemma over 487 register pairs
lane_q1         undecided    timeout after 1802 s at PDR frame 18, lemma over 639 register pairs;
                             no assertion proved
=============== ============ ======================================================================

The PDR frame is the depth to which the engine had shown that no trace from reset reaches a
difference. It is a bound, not a proof, and none of the undecided proofs closed its induction.
An undecided proof stays undecided in ``make proofs``, which fails while any of them does.

The first run of ``ldpc_rate``, at commit 9013922, failed its lemma at step 8 (338 s): the
rotator's output register ``lane_posteriors`` loads in every cycle through the rotation of a
token shaped by IDLE's ``rate``, and lane 1's posterior input followed it. Commit 9d1b942
excepts ``lane_posteriors`` too, and the run above is the one with that lemma. The first run of
``backward_branch``, at commit 9013922 with ``backward_branch`` simply excepted, was undecided after
1802 s at PDR frame 11. With the two invariants of its argument asserted (commit 148478a) PDR
went on to frame 41 in the same time. It proved the guarded equality of one of the 16 branch
metrics in frame 1 and left the other 15, the implication and the outputs open.

Why eight stay as argued
------------------------

No directed test was added for any of the eight, because each is equivalent at the ports by
the argument in the table of survivors, and the bench sees only the ports. The proofs were
the way open, and they did not finish.

- ``check_codec`` sign bit (2). No register outside lane 0's saved signs differs within 43
  cycles of reset. The mutant acts much later, since field bit 15 is zero in the first
  iteration and the bit can differ only from the second one, about a thousand cycles into a
  decode. Why the bit is never read (the upper load of the next cycle rewrites it) is a
  property of the token pipeline that PDR did not find.
- ``clear_acknowledge`` (15). Without a reset the acknowledge keeps its value when a reset
  pin falls, while ``clear_request_sync`` is cleared, so ``take_clear`` is high and the first
  ``clk_core`` edge in the synchronized reset reloads it, with ``counter_clear`` held low. The
  bench applies that case in ``apb_reset`` after one CLEAR. A proof needs both clocks and their
  ratio, which the single-clock harnesses do not model.
- ``backward_step`` (27). The extra update changes the backward metrics, and the reason they
  are harmless is the turbo schedule's window timing (the LLR unit takes beta first, and the
  next window's init reloads it), which PDR did not find over the turbo decoder's registers.
- ``rate`` (100). The lemma held to frame 43 with the registers that load from ``rate`` in
  IDLE excepted. A proof has to carry the valid bits of the whole LDPC pipeline, which show
  that those registers are never used while they differ.
- ``row_reader`` (101). The harness with each copy's own read data builds and fails on its
  planted fault, but the extra reads happen in the last pass, thousands of cycles after a
  start, and the reason their data go unused (the next codeword clears the row buffer) was
  not found by PDR.
- ``q1`` of lane 5 (103). ``q1`` differs from the end of one decode to the start of the next,
  and its value at the start goes to ``q2`` with a token that is not valid, since the pipeline
  is empty when DECODE begins. A proof has to carry the valid bits of the LDPC pipeline, which
  show that no valid token reads the lane registers that differ. PDR reached frame 18 without
  closing that induction.
- ``start_code`` (108). Its proof holds for the current RTL, since its harness reads only
  ``input_buffer.sv`` and ``decoder_control.sv``, which are unchanged since commit 9013922. It
  was proved again at commit 18b10df in 20 s. Sign-off's own proof
  runs on the whole block, so the mutant stays among sign-off's survivors.
- ``backward_branch`` (109). The RTL loads ``backward_branch`` only with a backward read, and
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
