Decoder arithmetic
==================

This chapter defines every value that the decoder computes, to the bit. The reference model
(``model/``) and the RTL follow it, and the testbench compares the decoded bits and the status
of every codeword against the model. The code definitions are those of the CCSDS TM
Synchronization and Channel Coding Blue Book (section 6 for the turbo code, section 7 for the
AR4JA LDPC codes).

Conventions
-----------

A log-likelihood ratio (LLR) is positive when bit 0 is the more likely value. A hard decision is
1 when its LLR is negative and 0 otherwise. ``sat(x, n)`` clips ``x`` to the symmetric range
[-(2^(n-1)-1), 2^(n-1)-1], so an 8-bit saturated value lies in [-127, 127] and a 7-bit one in
[-63, 63]. ``x >>> 1`` is an arithmetic shift (floor of ``x/2``). ``trunc(x)`` rounds toward zero.

Channel LLRs are 5-bit two's complement values in [-16, 15], taken as they arrive. Symbols
arrive four to a beat, the first one in ``sym_data[4:0]``.

LDPC codes
----------

Code structure
~~~~~~~~~~~~~~

The parity-check matrix of each rate is the Blue Book's protograph expanded by circulant
permutations of size M (512, 256 and 128 for rates 1/2, 2/3 and 4/5 at k=1024). Each M x M
permutation is built from sub-circulants of size S = M/4 by the Blue Book's permutation
function. The variables are numbered as the columns of H. Variables 0 to 1023 carry the
information bits, the transmitted symbols are variables 0 to n-1 in order (n = 2048, 1536 and
1280), and the last M variables are punctured.

A layer is one group of S consecutive rows of H, so block row r holds layers 4r to 4r+3. Every
variable appears at most once in a layer (the model asserts this for the three rates). A
decoder iteration visits the layers in increasing order.

Posterior storage
~~~~~~~~~~~~~~~~~

A posterior P is 8 bits, saturated to [-127, 127]. Before the first iteration P is the channel
LLR, sign-extended, for transmitted variables and 0 for punctured ones. Every old check
message is taken as 0 in the first iteration.

Check node update
~~~~~~~~~~~~~~~~~

For each check of the layer, with edges e = 0 .. d-1 to variables v(e):

1. ``Q_e = P_v(e) - R_old_e``, exact (9 bits).
2. ``mag_e = min(|Q_e|, 31)`` and ``neg_e = (Q_e < 0)``.
3. ``min1`` is the smallest ``mag_e``, at edge ``idx``; ``min2`` is the smallest ``mag_e`` over
   the other edges. Which of two equal smallest edges is ``idx`` does not change any result.
4. ``parity = XOR of neg_e`` over all edges.
5. ``R_new_e`` has magnitude ``max((e == idx ? min2 : min1) - 1, 0)`` and is negative when
   ``parity XOR neg_e`` is 1.
6. ``P_v(e) = sat(Q_e + R_new_e, 8)``.

The check magnitudes therefore stay within 5 bits (0 to 30) with an offset of one LSB. The
order in which the hardware visits the checks of a layer, or the edges of a check, changes no
value.

Stopping rule
~~~~~~~~~~~~~

After each iteration, the syndrome of the hard decisions of all N variables, the punctured ones
included, is taken against every check of every layer. With early stopping enabled, decoding
ends after the first iteration whose syndrome is zero, or after the iteration limit. With it
disabled, decoding always runs to the limit. The status reports the number of iterations run
and whether the syndrome after the last iteration is zero.

The decoded bits are the hard decisions of variables 0 to 1023 after the last iteration.

Turbo code
----------

Code structure
~~~~~~~~~~~~~~

The CCSDS turbo code with k = 1784 has two 16-state recursive encoders (a and b), the Blue
Book's interleaver with k1 = 8 and k2 = 223, and four tail steps, so each encoder runs
T = 1788 trellis steps. At rate 1/2 the symbols of step t are ``0a`` then ``1a`` for even t
and ``0a`` then ``1b`` for odd t, so a codeword has 3576 symbols (894 beats). In the tail
steps ``0a`` carries encoder a's tail input. Encoder b's systematic symbols are never sent.

``pi(s)`` below is the Blue Book's permutation shifted to count from 0: encoder b's step s
(0 <= s < 1784) takes information bit ``pi(s)``.

Decoder inputs
~~~~~~~~~~~~~~

For each trellis step t, a decoder sees a systematic LLR ``Lu_t`` (8 bits) and a parity LLR
``Lp_t`` (5 bits, 0 where the parity is punctured).

- Decoder 1, natural order: ``Lu_t = sat(Ls_t + Y_t, 8)`` for t < 1784, where ``Ls_t`` is
  the channel's ``0a`` and ``Y_t`` the extrinsic from decoder 2 for bit t (0 in the first
  pass). In the tail, ``Lu_t = Ls_t``. ``Lp_t`` is the channel's ``1a`` on even t, else 0.
- Decoder 2, interleaved order: ``Lu_s = X_pi(s)`` for s < 1784, and 0 in the tail. ``Lp_s``
  is the channel's ``1b`` on odd s, else 0.

Branch metrics
~~~~~~~~~~~~~~

For one trellis step with input bit u and parity bit c:

``g(u, c) = ((u == 0 ? Lu : 0) + (c == 0 ? Lp : 0)) >>> 1``

A radix-4 step n covers trellis steps 2n and 2n+1, and the branch metric of a two-step path is
the sum of its two one-step metrics. The halving keeps the spread of the state metrics below
256, which the 9-bit modulo metrics need (:doc:`design_review`, case S1).

State metrics
~~~~~~~~~~~~~

State metrics are 9-bit values modulo 512. A candidate for a new metric is an old metric plus
a two-step branch metric. Two candidates ``A = m_a + G_a`` and ``B = m_b + G_b`` are compared
by ``D = sext10((m_a - m_b) mod 512) + (G_a - G_b)``, where ``sext10`` reads the 9-bit
difference as signed and extends it to 10 bits. A wins when ``D >= 0``. Each new metric is
the winner of the four candidates, reduced modulo 512; equal candidates give the same value,
so the order of the comparisons is free.

- Forward: ``alpha_0(0) = 0``, ``alpha_0(s) = -128`` for s != 0, and ``alpha_(n+1)(s)`` is
  the best of ``alpha_n(s') + G(s' -> s)`` over the four two-step predecessors s'.
- Backward: ``beta_n(s)`` is the best of ``beta_(n+1)(s'') + G(s -> s'')`` over the four
  two-step successors.

Windows
~~~~~~~

The 894 radix-4 steps form windows of W = 18 steps: window w covers steps 18w to 18w+17, and
the last window (w = 49) has 12 steps. The forward recursion runs without a break over the
whole trellis. The backward metrics at the end of window w come from an acquisition
recursion that starts at the end of window w+1 and runs backward over window w+1. It starts
from all metrics 0, except where it starts at the end of the trellis (step 894), which starts
from ``beta(0) = 0`` and ``beta(s) = -128`` for s != 0, as the backward recursion of the last
window does.

Outputs
~~~~~~~

For radix-4 step n, each of the 64 two-step transitions (s', u_2n, u_2n+1) -> s has the
metric ``a(s') + G + b(s)``, where ``a(s') = sext9(alpha_n(s') - alpha_n(0))`` and
``b(s) = sext9(beta_(n+1)(s) - beta_(n+1)(0))`` are exact small integers. For each of the two
bits, ``Lambda`` is the largest metric with the bit at 0 minus the largest with the bit at 1.

The extrinsic of a bit is ``E = sat(trunc(3 * (2 * Lambda - Lu) / 4), 7)``. Decoder 1 writes
``X_t = sat(Ls_t + E_t, 8)``, and decoder 2 writes ``Y_pi(s) = E_s``. No output is written for
tail steps.

Iterations
~~~~~~~~~~

An iteration is one decoder-1 pass followed by one decoder-2 pass. After the last iteration
(8 unless configured otherwise) the decoded bit ``pi(s)`` is the hard decision of decoder 2's
``Lambda`` for step s.
