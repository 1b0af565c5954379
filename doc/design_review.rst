Design review
=============

The plan was reviewed before design work by reviewers who had the requirements and the plan
and nothing else. They worked concrete cases through it, recomputed its budgets, and reported
only faults that they could show with a failing case. Rows R1 to R8 come from that review, and
S1 and S2 from a further review of the same plan. The fixes below are part of
:doc:`specification` and the contract chapters, and each row names the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A turbo stream from a source paced at the decoder's rate (one beat per 20 cycles). The
       current codeword held 398 of the 512 input words until its last decoder-1 pass, so only
       29% of the next codeword could load, ``sym_ready`` stayed low for about 10,700 cycles and
       the period grew to about 28,700 cycles. Two turbo codewords (35,760 bits) do not fit the
       input banks (24,576 bits).
     - High
     - The first decoder-1 pass copies the channel LLRs into the check memories. Forward
       metrics are stored for every third radix-4 step and recomputed in two stages, which
       frees one check-memory cycle in three for the channel LLRs. Later passes do not read the
       input banks.
     - Bench run ``paced``: 17,969 cycles a codeword (the source's own pace) and no cycle of
       ``sym_ready`` low, with the source at 20.1 cycles a beat and no upstream buffer.
   * - R2
     - One turbo codeword followed by idle input. Its hard decisions were deinterleaved only
       during the next codeword's first pass, so ``dec_valid`` did not rise. Turbo followed by
       LDPC, or by turbo with ``dec_ready`` held low, lost or delayed the decisions.
     - High
     - The deinterleave (892 cycles) starts when the last decoder-2 pass ends. It runs under
       the next codeword's first pass when that codeword is turbo and loaded, and alone
       otherwise. The next codeword's second pass waits until all 1,784 decisions have been read.
     - Bench runs ``turbo_idle`` (one turbo codeword then idle, and turbo then turbo with
       ``dec_ready`` low for 5,000 cycles) and ``mixed`` (turbo then LDPC rate 1/2).
   * - R3
     - Any codeword at rate 2/3 or 4/5. Eight compressed checks of degree 10 need 192 bits, and
       of degree 18 need 264 bits, against a 160-bit check row.
     - High
     - Groups of degree 10 and 18 take two rows (192 rows at rate 2/3, 96 at rate 4/5), with
       four accesses per group.
     - The LDPC schedule model's assertion that every group fits its rows, and bench run
       ``ldpc_rates`` (rates 2/3 and 4/5, rate 4/5 straight after rate 1/2).
   * - R4
     - A reset of one clock domain alone after one or two CONFIG writes. A toggle handshake
       with one side cleared left the core on defaults or on stale values, depending on the
       number of earlier writes, and a beat in the first cycle after reset was taken under the
       default code.
     - High
     - When either reset ends, the core requests a full copy of the configuration, and
       ``sym_ready`` stays low until it has arrived. Each side's handshake state is also
       cleared by the other domain's reset, synchronized into its own clock.
     - Bench runs ``core_reset`` and ``apb_reset``: one write and two writes, each reset alone
       in mid-traffic, a beat and an APB access in the first cycle after each release, checking
       ``dec_status`` and the APB read-back.
   * - R5
     - Codewords framed only by counting beats. A code change that lands one codeword late, or
       a core reset after beat 300 of a turbo codeword, misaligned every later codeword.
     - Medium
     - ``sym_last`` frames each codeword. A short or long codeword is decoded with zero or
       dropped LLRs and flagged in ``dec_status``. After a core reset the input drops beats up
       to the next ``sym_last``.
     - Bench runs ``length`` (short and long codewords) and ``core_reset``, with every later
       codeword bit-exact.
   * - R6
     - Rate 1/2 and rate 4/5 codewords. An 8x8 transpose gives posterior words whose LLRs lie
       8 apart, while the layout needs S/8 apart (16, 8 and 4 for the three rates).
     - Medium
     - The copy goes through a transpose buffer of one sub-column (S LLRs), which may reuse the
       turbo window buffer's registers.
     - Bench runs ``ldpc12`` and ``ldpc_rates``, with the indexed LLR pattern at all three
       rates (cases ``ldpc12_index``, ``ldpc23_index`` and ``ldpc45_index``).
   * - R7
     - A rotated SRAM (pins east or west). Its Metal4 supply stripes run parallel to the
       horizontal Metal5, so Metal5 straps connect nothing and the macro supply check fails.
     - Medium
     - A rotated SRAM gets TopMetal1 straps over each supply band, with via stacks to Metal4.
     - CI placement run with its power-grid check, and the macro and grid items of the first
       full sign-off run.
   * - R8
     - An outline taken from the synthesized area at about 480,000 um2 of cells. The core is
       then about 1,560 um wide, and the two posterior banks (1,589 um with halos) do not fit
       the south edge once the outline is frozen.
     - Medium
     - The outline uses the cell area after scan replacement, and the floorplan is drawn from
       the first scan-replaced netlist. The floorplan script stops when a macro does not fit.
     - Floorplan script on the netlist at RTL freeze, and the illegal-macro check in CI.
   * - S1
     - A clean all-zero turbo codeword after a few passes. A systematic LLR of +15 and an
       extrinsic of +63 give a candidate difference of 264, which 9 bits read as -248, so the
       wrong path wins the radix-4 comparison. The reference model with full-scale branch
       metrics and the plain 9-bit comparison makes 702 wrong comparisons on this codeword and
       decodes 69 bits wrongly.
     - High
     - Candidates are compared in 10 bits, as the sign-extended 9-bit modulo difference of the
       old metrics plus the branch-metric difference, and the branch metrics are halved (both
       in :doc:`arithmetic`). A one-step branch metric then spans at most 47, so the stored
       metrics spread by at most 4 x 47 = 188 and a comparison differs by at most 282. With
       full-scale branch metrics the spread bound is 380, which 9 bits cannot hold.
     - Bench run ``turbo`` with the saturated case, and the reference model's assertion on the
       spread and the difference in every recursion. With halved metrics the largest true
       difference of any legal input is 224 (bounded per trellis position and reached at
       forward step 1 of a saturated codeword), so the 10-bit comparison is a margin that no
       bench stimulus can tell from a 9-bit one.
   * - S2
     - A turbo stream with the input blocked during the first pass. A source at a constant 20.1
       cycles a beat misses 18,000 cycles, because only about 795 of the next 894 beats arrive
       while the other fifteen passes run.
     - High
     - The input banks form a 512-word ring whose words are released one at a time as the first
       pass reads them. Decoder reads have priority, and input writes use idle bank cycles. A
       first pass may start while the previous turbo codeword's deinterleave runs.
     - Bench run ``paced``.

   * - C1
     - The LDPC stopping rule on the zero syndrome. The specification said that the next
       iteration's first write comes at least six cycles after the iteration's last check
       result. At every rate its first check-memory write is requested four cycles after it, in
       the decision cycle, and is dropped only because the kill is combinational in that cycle.
     - Low
     - The specification states the cycles and that the kill must act in the decision cycle,
       and the schedule model's comment counts from its own reference cycle.
     - Unit bench (``tb/unit/run_ldpc.sh``) and bench run ``ldpc12,early_stop,stopping``
   * - C2
     - Two LDPC unit-bench cases run back to back with more than 32,768 LLRs together. The
       bench wrote past its LLR array, lost the first case's words and failed a pair whose
       cases pass alone.
     - Low
     - The bench stops with an error when the cases exceed the array.
     - Unit bench (``tb/unit/run_ldpc.sh``)

The review also recomputed these budgets and found them met: the LDPC rate-1/2 and turbo
cycle budgets with the fixes, the SRAM read path, the radix-4 loop, the port budgets, the north
pin gap and the static drop. It noted that hold at the SRAM inputs will need delay cells at the
fast corner. The figures of those budgets are derived in :doc:`specification`.

Rows C1 and C2 come from a review of the stopping rule after it was written. It ran every rate,
iteration limits 1 to 15 with early stopping on and off, back-to-back codewords of mixed rates,
back-pressure on the decoded stream, and a core reset in each cycle around a decision, through
the unit bench with a monitor that compared the 1,536 parity bits with the syndrome of the
posterior memories at each of about 7,000 decisions. All of them matched.
