Surviving mutants
=================

Sign-off's mutants check on flow6 caught 27 of 30 mutants over all modules and 17 of 20 in
control logic, and passed both bars. Six mutants survived, and :doc:`flow6` gives the
argument for each that no port can see it. This record gives what was then done with each.

Each survivor was written as a text edit of a copy of the RTL (``tb/formal/mutants.py``),
from sign-off's description of it in ``mutants.csv``. No bench test can kill a mutant that
is equivalent at the ports, because the bench sees only the ports, so each was taken to a
proof with sby, or left as argued where the proof did not finish.

Proof harnesses
---------------

``tb/formal/prove.py`` builds each proof. A harness instantiates the clean module and the
mutated copy side by side with shared inputs, and asserts in every cycle after the first that
their outputs are equal. Reset is held in the first cycle, and registers without a reset
start at zero in both copies, as in sign-off's own proofs. ``abc pdr`` either proves the
assertion for every reachable state or returns a trace.

``tb/formal/decoder_equiv.sv`` compares an LDPC or turbo decoder with its mutant at all of its
ports. The SRAM pins follow the macros' own rule: an address counts only while ``ce`` is high,
``we`` only with ``ce``, and write data only in a write. The read data are free inputs shared
by both copies, which covers every SRAM content, since both copies read the same word as long
as their pins agree. The lane and SISO clock gates become enables on the free clock
(``tb/formal/ungate.py``), because the gate cell passes an edge exactly when its latched enable
is high. Reads past the end of a memory whose depth is no power of two, and indexed selects
past the end of a vector, read zero in both copies.

``tb/formal/start_code_equiv.sv`` holds the input buffer as built and two copies of
``decoder_control`` behind it. ``start_code`` is compared only in a cycle with ``ldpc_start``
or ``turbo_start``, and every other output of ``decoder_control`` in every cycle. The only
reader of ``start_code`` in the RTL is the LDPC decoder's ``rate`` register, which loads it in
IDLE under ``start`` (``ldpc_decoder.sv``, lines 198 to 200). The turbo decoder has the port
and leaves it unread.

Each harness was seen to fail on a planted fault (``tb/formal/run_proofs.sh --bad``, also in
``make bad-inputs``):

================================================================ =====================================
Planted fault                                                    Result
================================================================ =====================================
``start_code`` loaded on turbo dispatches alone                  counterexample at step 172, 21 s
LDPC ``can_start`` also high in COPY                             counterexample at step 2, 120 s
================================================================ =====================================

Outcome
-------

Each proof ran ``tb/formal/prove.py`` at commit 783a7e0 with a limit of 1200 s, one thread,
in build/proofs of the working clone. The register lemma (``tb/formal/lemmas.py``) asserts
every register of the clean copy equal to its twin, except the registers that the mutant is
expected to change. The lemma only adds to what is proved, so a pass with it is a pass
without it, and a failed lemma is reported as undecided with the signals that differ.

======================================================= ============ ==========================================
Mutant                                                  Outcome      Figures
======================================================= ============ ==========================================
decoder_control.sv:102, ``dispatch`` inverted for       proved       PDR proved it in 17 s
``start_code``
check_codec.sv:41, ``reduce_or`` stuck at 1 (lane 0     as argued    undecided after 1200 s at PDR frame 35;
``old_signs``)                                                       472 register pairs asserted equal, lane 0's
                                                                     ``saved_signs`` excepted, none differed
turbo_schedule.sv:676, ``backward_length - 5'd1``       as argued    undecided after 1202 s at PDR frame 11;
constant bit inverted                                                404 register pairs, ``backward_acs`` and
                                                                     ``backward_metric`` excepted
ldpc_decoder.sv:369, ``lane_enable`` stuck at 1         as argued    undecided after 1202 s at PDR frame 31;
                                                                     137 register pairs outside the lanes,
                                                                     the lanes' 336 register cells excepted
ldpc_decoder.sv:198, ``start`` stuck at 1 for ``rate``  as argued    lemma failed at step 3 (below); an
                                                                     earlier harness without the lemma was
                                                                     undecided after 30 min at PDR frame 37
turbo_schedule.sv:771, ``!hard`` stuck at 1             as argued    not run (below)
======================================================= ============ ==========================================

The PDR frame is the depth to which the engine had shown that no trace from reset reaches a
difference. It is a bound, not a proof, and none of the five undecided proofs closed its
induction.

Why five stay as argued
-----------------------

No directed test was added for any of the five, because each is equivalent at the ports by
the argument in :doc:`flow6`, and the bench sees only the ports (sign-off does not allow a
bench to reach inside the design). The proofs were the way open, and they did not finish.

- ``check_codec`` sign bit. PDR showed that no register outside lane 0's saved signs differs
  within 35 cycles of reset. The mutant acts much later, since field bit 15 is zero in the
  first iteration and the bit can differ only from the second one, about a thousand cycles
  into a decode (ten iterations take 10,429 cycles). Why the bit is never read (the upper
  load of the next cycle rewrites it) is a property of the token pipeline that PDR did not
  find.
- ``backward_step``. The extra update changes the backward metrics, and the reason they are
  harmless is the turbo schedule's window timing (the LLR unit takes beta first, and the next
  window's init reloads it), which PDR did not find over the turbo decoder's registers.
- ``lane_enable``. Every lane register may differ between codewords, about 2,600 bits in
  each copy, and equality at the outputs rests on each of them being rewritten under a valid
  token before it is read.
- ``rate``. In IDLE the mutant's ``rate`` reaches registers that load in every cycle, so
  they differ from the clean copy while nothing valid passes through them. The failed lemma's
  trace shows them three cycles after reset: the schedule's ``lookup_entry`` and
  ``read_address``, the output unit's ``pipe_bank`` and the token built from them. A proof has
  to carry the valid bits of the whole LDPC pipeline, which was not written.
- ``row_reader``. The two extra row reads raise ``chk_ce`` with an address, so the mutant is
  not equivalent at the turbo decoder's SRAM pins, which the harness judges. Its argument
  needs the reads' data to be unused, so a proof needs an SRAM model for each copy, in which
  a read returns its own copy's word, and a turbo codeword run to its last pass, thousands of
  cycles after the start. Neither was built, and the proof was not run.

``make proofs`` runs all six (``PROOF_SECONDS``, 1800 s by default, for each), and fails while
any stays undecided.

Sign-off after the proofs
-------------------------

``signoff run signoff/fec_decoder.toml --only design,bench,coverage,mutants -j 2`` on commit
d3d4f4f (RTL and bench as frozen) gave the same draw and the same six survivors:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 1134 s

=================== ====================== ========================
Draw                Caught                 Score (bar)
=================== ====================== ========================
all                 27 of 30, 1 set aside  90% (at least 85)
control logic       17 of 20, 3 proved     85% (at least 70)
                    equivalent by sign-off
=================== ====================== ========================

Sign-off's own proof of each mutant runs on the whole block within its time limit, so the
``start_code`` mutant stays among its survivors although it is proved here.
