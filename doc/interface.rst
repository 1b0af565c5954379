Interface
=========

``fec_decoder`` takes soft symbols from the frame synchronizer on the symbol stream, decodes
one codeword at a time with the LDPC or the turbo decoder, and sends the decoded bits and a
status to the frame processor on the decoded stream. Its code and limits are set over APB.
The arithmetic of both decoders is defined in :doc:`arithmetic`.

Ports
-----

======================= ===== ========== ================================================
Port                    Dir   Clock      Function
======================= ===== ========== ================================================
clk_core                in               core clock, 137.5 MHz
rst_core_n              in               core reset, active low, asynchronous assertion
clk_apb                 in               APB clock, 50 MHz, asynchronous to clk_core
rst_apb_n               in               APB reset, active low, asynchronous assertion
sym_valid               in    clk_core   a beat is offered
sym_ready               out   clk_core   the decoder takes the beat
sym_data[19:0]          in    clk_core   four 5-bit LLRs, the earliest in [4:0]
sym_last                in    clk_core   the beat ends a codeword
dec_valid               out   clk_core   a beat of decoded bits is offered
dec_ready               in    clk_core   the receiver takes the beat
dec_data[31:0]          out   clk_core   32 decoded bits, the earliest in bit 0
dec_last                out   clk_core   the beat ends a codeword
dec_status[7:0]         out   clk_core   codeword status, valid with dec_last, else 0
apb_sel                 in    clk_apb    APB select
apb_enable              in    clk_apb    APB access phase
apb_write               in    clk_apb    1 for a write
apb_addr[11:0]          in    clk_apb    byte address
apb_wdata[31:0]         in    clk_apb    write data
apb_rdata[31:0]         out   clk_apb    read data
apb_ready               out   clk_apb    transfer completes
apb_slverr              out   clk_apb    transfer error
scan_en                 in               scan shift enable, 0 in functional mode
scan_mode               in               scan test mode, 0 in functional mode
scan_in[7:0]            in               scan chain inputs
scan_out[7:0]           out              scan chain outputs
======================= ===== ========== ================================================

A transfer on either stream takes place in a cycle in which valid and ready are both high.
``sym_data`` and ``sym_last`` must hold while ``sym_valid`` is high and ``sym_ready`` low.
``dec_data``, ``dec_last`` and ``dec_status`` hold while ``dec_valid`` is high and
``dec_ready`` low.

Symbol stream
-------------

A codeword is the beats up to and including the one with ``sym_last``. Its code and
iteration limits are those of the configuration that the core holds when its first beat is
taken. Expected lengths are 512 beats (LDPC rate 1/2), 384 (rate 2/3), 320 (rate 4/5) and
894 (turbo). The symbol order is that of :doc:`arithmetic`.

A codeword whose ``sym_last`` comes early is decoded with the missing LLRs at 0. One whose
``sym_last`` comes late is closed at its last expected beat and decoded from its expected beats,
and the extra beats are dropped up to its ``sym_last``, so it can leave on the decoded stream
before its ``sym_last`` has been taken. Both are flagged by the length-error bit of the status.

``sym_ready`` is low during a core reset, during an APB reset from the second ``clk_core`` edge
after ``rst_apb_n`` falls at the latest, and after either reset until the core holds a full
copy of the configuration. It is also low while the input cannot frame the next beat: while the
input ring is full, while two whole codewords wait for a decoder (whatever their length), while
a short codeword is padded with zero words (one word a cycle), and for one cycle at most when a
decoder's read of an input bank delays a ring write. The input holds up to two beats that it
has not framed, so ``sym_ready`` falls once those are taken. After every core reset, including
the first one after power-up, the input drops every beat up to and including the next one with
``sym_last``. A source that starts at a codeword boundary therefore sends one beat with
``sym_last`` first, or loses its first codeword.

A beat, once offered, stays offered until it is taken, and so does a decoded beat
(``dec_valid`` never falls before its beat is taken).

Decoded stream
--------------

Each codeword gives 32 beats (LDPC, 1024 bits) or 56 beats (turbo, 1784 bits, the last
beat with 24 bits and bits [31:24] at 0). Codewords leave in the order in which they
arrived. ``dec_status`` is valid on the beat with ``dec_last``, and 0 on the other beats and
while ``dec_valid`` is low:

====== ================= ========================================================
Bits   Field             Meaning
====== ================= ========================================================
[1:0]  code              0: LDPC 1/2, 1: LDPC 2/3, 2: LDPC 4/5, 3: turbo
[5:2]  iterations        iterations run (LDPC 1 to 15, turbo 1 to 8)
[6]    syndrome_ok       LDPC: zero syndrome after the last iteration; turbo: 0
[7]    length_error      the codeword was short or long
====== ================= ========================================================

With ``dec_ready`` high and no codeword ahead of it, a codeword's last decoded beat is taken
within the number of ``clk_core`` cycles below after its last input beat is taken. The bounds
are those of the largest iteration limit and hold at every limit. A short codeword takes one
more cycle for every two missing beats. The turbo figure includes up to 108 cycles in which the
first pass of a following turbo codeword holds the output deinterleave, and without a turbo
codeword behind it the bound is 18,068.

=============== ================ ============
Code            Iteration limit  Cycles
=============== ================ ============
LDPC rate 1/2   15               15,265
LDPC rate 2/3   15               11,714
LDPC rate 4/5   15               10,149
Turbo           8                18,176
=============== ================ ============

Registers
---------

Registers are 32 bits wide at word addresses. A read or write of any other address, a write to
a read-only register, or an access with ``apb_addr[1:0]`` not 0, completes with
``apb_slverr`` high, changes nothing and reads 0. A transfer completes in its first access
cycle, except while the APB logic is held in reset. A transfer whose setup phase falls while
``rst_apb_n`` is low waits with ``apb_ready`` low and completes normally at the fourth or fifth
``clk_apb`` edge after ``rst_apb_n`` rises, and a write takes effect then.

======= ============== ==== =======================================================
Address Name           Type Function
======= ============== ==== =======================================================
0x000   ID             RO   0x46454301
0x004   CONFIG         RW   code and iteration limits (below)
0x008   STATUS         RO   [0] config_pending: a CONFIG value not yet taken by the core
0x010   CODEWORDS      RO   codewords sent on the decoded stream
0x014   CONVERGED      RO   LDPC codewords sent with syndrome_ok
0x018   LENGTH_ERRORS  RO   codewords sent with length_error
0x01C   ITERATIONS     RO   sum of the iterations field over codewords sent
0x020   CLEAR          WO   a write clears the four counters (Clock domains and resets);
                            reads 0 without error
======= ============== ==== =======================================================

CONFIG fields:

======= ============ ===== ==============================================================
Bits    Field        Reset Meaning
======= ============ ===== ==============================================================
[1:0]   code         0     code of the next codewords, as in the status
[7:4]   ldpc_iter    10    LDPC iteration limit; 0 acts as 1
[11:8]  turbo_iter   8     turbo iterations; 0 acts as 1, above 8 acts as 8
[12]    early_stop   1     LDPC stops after the first iteration with a zero syndrome
======= ============ ===== ==============================================================

Fields read back as written, also limits that act as another value (``ldpc_iter`` 0,
``turbo_iter`` 0 and 9 to 15).

Other CONFIG bits read 0. The counters count at the core and are copied to the APB domain as
snapshots. Once the core has been out of reset for 64 ``clk_apb`` cycles, a read returns a
value at most 64 ``clk_apb`` cycles old. During a core reset they keep their last snapshot, and the first snapshot after it
reads 0. An APB reset leaves the counters as they are. A counter read returns an
undefined value until the first snapshot after power-up, which arrives within 64 ``clk_apb``
cycles after both resets have ended. Counters wrap at 2^32.

Clock domains and resets
------------------------

A CONFIG write is sent to the core by a handshake. A second write while the first is still
crossing is sent when the first has arrived, so the core always ends with the last value
written, also when a write follows an APB reset closely. ``config_pending`` is 1 from the
write until the core's acknowledge has returned, and from either reset until the full copy has
been acknowledged. It is 1 from the second ``clk_apb`` edge after either reset pin falls. CLEAR
crosses by a handshake of its own in the same way, and a CLEAR written while an earlier one is
still crossing clears the counters a second time.

The bounds below count from the ``clk_apb`` edge that completes the write, or from the rise
of the reset pin, in periods of ``clk_apb`` (Tapb) and ``clk_core`` (Tcore). The last column
gives them at 137.5 MHz and 50 MHz.

================================== ============================ ==================== ========
Event                              Until                        Bound                Nominal
================================== ============================ ==================== ========
CONFIG write, config_pending 0     ``config_pending`` is 0      3 Tapb + 5 Tcore     96.4 ns
CONFIG write, config_pending 1     ``config_pending`` is 0      5 Tapb + 10 Tcore    172.8 ns
End of either reset                ``config_pending`` is 0      5 Tapb + 6 Tcore     143.7 ns
Lone CLEAR write                   The core clears the counters 1 Tapb + 5 Tcore     56.4 ns
Any other CLEAR write              The core clears the counters 3 Tapb + 10 Tcore    132.8 ns
================================== ============================ ==================== ========

The value of ``config_pending`` in a row is its value while the write completes. A STATUS read
whose setup phase starts at the bound or later returns 0, and when a write and the end of a
reset both apply, the later bound holds. A CLEAR write is lone when no other CLEAR was written
in the 5 Tapb + 10 Tcore before it. Until a snapshot taken after a clear has arrived, the
counters can read the counts from before it.

These bounds, and the other cycle counts in this chapter that involve both clocks or a reset
pin, hold for ``clk_core`` up to 137.5 MHz and ``clk_apb`` up to 50 MHz, with ``clk_core`` no
slower than ``clk_apb``.

============================ ===========================================================
Event                        Outcome
============================ ===========================================================
``rst_core_n`` low alone     The core drops all codewords and beats, clears its counters,
                             and lowers ``sym_ready`` and ``dec_valid``. APB registers keep
                             their values. After release, the core takes a full copy of
                             CONFIG before ``sym_ready`` rises, then drops beats up to the
                             next ``sym_last``.
``rst_apb_n`` low alone      CONFIG returns to its reset value and ``apb_ready`` is low.
                             Codewords in the core finish under the configuration they
                             were taken with. After release, the core takes a full copy of
                             the reset CONFIG, and ``sym_ready`` is low until it has.
APB write and first beat     A CONFIG value that reaches the core in the same cycle as a
in one cycle                 codeword's first beat applies to the next codeword.
CLEAR and a codeword end     A codeword that leaves in the cycle in which the core takes
in one cycle                 the clear request is not counted.
CLEAR and ``rst_apb_n``      A CLEAR is lost when ``rst_apb_n`` falls less than one
falling                      ``clk_apb`` period after its write completed, although the
                             write completed without error. It acts when ``rst_apb_n``
                             falls after the bound of its clear in the table above. In
                             between, it can be lost or act.
First cycle after a reset    ``sym_ready`` is low in the first ``clk_core`` cycle and no
                             beat is taken. An APB access that starts in the first cycle
                             after ``rst_apb_n`` rises waits with ``apb_ready`` low until the
                             synchronized reset has ended, at most four ``clk_apb`` cycles,
                             then completes normally.
============================ ===========================================================
