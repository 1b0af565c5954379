Units and internal interfaces
=============================

The block is flat, but its RTL is split into the units below, one module per file. Every unit
runs on ``clk_core`` except ``apb_registers``. The interfaces in this chapter are the contract
between units.

Hierarchy
---------

.. code-block:: text

   fec_decoder
     reset_synchronizer x2, synchronizer (inside the units that cross)
     apb_registers            clk_apb side, configuration and counter snapshots
     config_receiver          clk_core side of the two handshakes
     input_buffer             symbol stream into the input ring
     decoder_control          codeword dispatch and counters
     memory_mux               ownership of the seven SRAM ports
     sram_256x64 x4, sram_256x48 x2, sram_256x32
     ldpc_decoder
       ldpc_schedule, ldpc_copy, ldpc_output, ldpc_rotator x2, ldpc_lane x8, check_codec
     turbo_decoder
       turbo_schedule, turbo_interleaver, turbo_output
       turbo_siso
         turbo_branch x4, turbo_acs x4, turbo_window_buffer, turbo_llr
     output_stage

Memory ports
------------

Every SRAM is reached through its wrapper, whose ports are ``ce``, ``we``, ``addr[7:0]``,
``wdata`` and ``rdata``. A request is made in cycle t with ``ce`` high. The macro samples it at
the end of cycle t, and its read data is captured by a register in the wrapper at the end of
cycle t+1, so ``rdata`` is valid in cycle t+2 and holds until the next read. A write uses the
whole word (the bit mask is all ones).

The ring word index of the input buffer is ``w`` in 0..511: bank ``w[0]`` (``u_input0`` for
even words), address ``w[8:1]``. A word holds eight LLRs, the earliest in bits [4:0]; bits
[47:40] are 0.

Input ring
----------

``input_buffer`` writes each codeword into the ring from a fresh word, in arrival order, and
pads a short codeword with zero words. It holds a queue of up to two complete codewords, each
described by ``{code[1:0], iter_max[3:0], early_stop, first_word[8:0], length_error}``, with
the configuration latched when the codeword's first beat was accepted.

The decoder that owns a codeword reads its words in order and returns each one by a
``release`` pulse, one word per pulse. Free space is 512 minus written and not released
words. Decoders have priority on the input banks. ``input_buffer`` writes a word only in a
cycle in which no decoder requests that bank, and lowers ``sym_ready`` while its two holding
words are full.

Codeword lengths, in beats and ring words:

=========== ===== =====
Code        Beats Words
=========== ===== =====
LDPC 1/2    512   256
LDPC 2/3    384   192
LDPC 4/5    320   160
Turbo 1/2   894   447
=========== ===== =====

Decoder dispatch
----------------

``ldpc_decoder`` and ``turbo_decoder`` have the same control ports:

============== ===== ==========================================================
Port           Dir   Meaning
============== ===== ==========================================================
start          in    one-cycle pulse; the descriptor below is valid with it
start_code     in    code of the codeword (ldpc_decoder: 0, 1 or 2)
start_iter     in    iteration limit, already clipped to the legal range
start_early    in    early stopping enabled (LDPC only)
start_word     in    ring index of the codeword's first word
start_lenerr   in    length error flag, passed to the status
can_start      out   the decoder can take a codeword now
owns_memory    out   the decoder uses the post and check banks
============== ===== ==========================================================

``decoder_control`` pulses ``start`` of the decoder for the code at the head of the queue when
that decoder has ``can_start`` high and the other decoder has ``owns_memory`` low.
``turbo_decoder`` may raise ``can_start`` while its previous codeword's output deinterleave is
running, and then runs the new codeword's first pass alongside it.

Decoder memory ports
--------------------

``ldpc_decoder`` and ``turbo_decoder`` have the same memory ports, which ``memory_mux``
connects to the wrappers. Each group follows the wrapper timing above, and every output is
driven straight from a register.

================================================ ===== ==========================================
Ports                                            Dir   Memory
================================================ ===== ==========================================
in0_ce, in0_addr[7:0], in0_rdata[47:0]           o,o,i ``u_input0`` (read only)
in1_ce, in1_addr[7:0], in1_rdata[47:0]           o,o,i ``u_input1`` (read only)
in_release                                       out   one input ring word returned
post0_ce, post0_we, post0_addr[7:0],             o..i  ``u_post0``
post0_wdata[63:0], post0_rdata[63:0]
post1_*                                          o..i  ``u_post1``, as post0
chk0_*, chk1_* (64 bits), chk2_* (32 bits)       o..i  ``u_check0``, ``u_check1``, ``u_check2``
================================================ ===== ==========================================

Both decoders also take ``clk`` and ``rst_n`` (the synchronized core reset, active low). Every
register of both decoders runs on ``clk``. The LDPC lanes load only in the DECODE state, and
the turbo SISO and packer only while a codeword is in its passes, through their register
enables, from which synthesis infers the clock gates. Inside ``turbo_decoder`` the schedule
hands the SISO one register copy of each wide control signal for each group of registers, as
listed in the specification (Changes after freeze).

Hard-decision stream
--------------------

Both decoders feed ``output_stage`` through a valid/ready interface:

============== ===== ==========================================================
Port           Dir   Meaning
============== ===== ==========================================================
hd_valid       out   bits are offered
hd_ready       in    output_stage takes them in this cycle
hd_wide        out   1: 32 bits in hd_data; 0: 2 bits in hd_data[1:0]
hd_data[31:0]  out   decoded bits, the earliest in bit 0
hd_last        out   the last bits of the codeword
hd_status[7:0] out   the codeword's status, valid with hd_last
============== ===== ==========================================================

``output_stage`` packs the bits into 32-bit beats, the earliest in ``dec_data[0]``. The last
beat of a turbo codeword carries 24 bits with bits [31:24] at 0. Only one decoder offers bits
at a time, because ``decoder_control`` passes ``hd_ready`` to the decoder whose codeword is
oldest.
