RTL comparison: synthesis trials
================================

Sign-off's ``rtl`` check pairs every register of the final netlist with the RTL's by name
and proves their next-state functions equal. On flow3 and flow4 it left 4,303 of 12,662
registers and 11 SRAM inputs unproved. Names such as ``u_ldpc.iterations_run`` and
``u_ldpc.tokens`` appeared on both sides and still stayed unpaired.

Each trial below synthesized the frozen RTL with a changed ``flow/synthesis.tcl`` in a
clone of commit f16b508 (t5: 95f99e3, with the same synthesis script and RTL), built the floorplan (``make floorplan``, which also replaces the
flops by scan flops), and ran ``signoff run --only rtl`` on that floorplan database, given
to sign-off as the final block. The work folders were build/t1 to build/t6 of the trial
clones.

Causes
------

The unpaired points came in three groups.

- Memory widening. The shift-register arrays ``u_ldpc.tokens`` (25 stages of 32 bits),
  ``u_ldpc.u_output.pipe_word`` and ``u_llr.into`` and ``out_of`` of the turbo decoder are
  inferred as memories. Yosys's memory_share joins their words into wide words (``Widening
  base width of memory tokens in module ldpc_decoder by factor 16``). After that, stage 3
  bit 9 of ``tokens`` is named ``tokens[0][105]``, while the RTL side keeps
  ``tokens[3][9]``.
- State re-encoding. The FSM pass recodes registers that take only constants, such as
  ``u_turbo.u_schedule.acquire_length``. The recoded bits lose their names, and the
  registers that read them differ.
- Register merging. Synthesis merges registers that compute the same value (23 bits of
  each branch-metric register of ``u_turbo.u_siso``), and the RTL side keeps both.

Each unpaired register is a free input to the cones that read it, so a few hundred
unpaired bits left thousands of registers unproved.

Trials
------

===== =============================================== ================== ========= ==============
Trial Change to synthesis                             Registers unproved Unpaired  Synthesis area
                                                                                   (um2)
===== =============================================== ================== ========= ==============
flow4 none (commit 3ab4113)                           4,303 of 12,662    807       2,648,316
t1    memory -nowiden on every memory                 3,476 of 12,985    160       2,744,598
t2    t1, and keep on every register after proc       1,246 of 13,033    111       2,748,795
t3    t2, and keep again after the generic mapping    2,402 of 13,037    116       2,747,718
t4    t2, and synth -nofsm                            none (rtl passes)  0         2,754,419
t5    keep and -nofsm, no memory -nowiden             1,949 of 12,713    739       2,646,150
t6    t4 with -nowiden on the three modules only      none (rtl passes)  0         2,636,990
===== =============================================== ================== ========= ==============

The keep attribute stops the merging of registers only until the generic mapping replaces
the cells, which is enough here. Widening every memory costs 3.6% of synthesis area (t1),
from the large buffers, which keep their names either way. Widening only
``ldpc_decoder``, ``ldpc_output`` and ``turbo_llr`` (t6) restores the names at no cost.

t6 on its floorplan netlist:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 529 s
           fail pending/*: nothing fails under the pending row fec_decoder:rtl: remove the row
           note: compared only with scan_en = 0, scan_mode = 0
           note: not a full proof: 20 of 40976 compare points rest on 20000 random cycles
                 (u_turbo.u_siso.u_llr.into[1][0], u_turbo.u_siso.u_llr.into[1][1], ...)
   PASS  size         2 of 2 items passed, 32 s
   PASS  crossings    7 of 7 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 55 s

The netlist has 264 more flip-flops (13,125) and 192,535 cells against 195,377. Structure
failed on the floorplan database, as on any, since the scan chains are stitched at
placement.

Status
------

The t6 change is now in ``flow/synthesis.tcl``. Flow6 had started
before the trials, so it carries the old synthesis and its rtl miss. A derived outline moved
with the larger flip-flop count (die 2240.64 x 1723.68 um, which the floorplan check failed
as not frozen), so the Makefile now fixes the frozen outline. With both, CI passed on a
clean clone (1,060 s): starting utilization 0.561, 12,930 scan flops on 8 chains. No routed
block has been built with the change yet, so its effect on timing is not known.
