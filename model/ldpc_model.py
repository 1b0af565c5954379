"""Bit-exact layered offset min-sum decoder for the AR4JA LDPC codes with k=1024."""

import argparse
import sys
import time
import zlib

import numpy as np

import ccsds_ldpc
from channel import LLR_MAX, LLR_MIN, channel_llrs, noise_llrs

POSTERIOR_MAX = 127
MAGNITUDE_MAX = 31

# crc32 of the packed transmitted part of W, one per rate. Only these catch a wrong table
# entry, because the encoder and the decoder are both built from the same tables.
GENERATOR_CRC = (0x1597B6F6, 0xBCCBA8D0, 0x452FE118)

# noise sigma of the stopping rule check by rate index, so that some words stop at once, some
# late and some never
STOPPING_SIGMA = ((1.0, 1.5, 2.0, 2.5, 3.0), (1.0, 1.5, 2.0), (1.0, 1.3, 1.5))


def decode(llrs, rate_index, iter_max=10, early_stop=True, trace=None):
    """Decode the n channel LLRs of one codeword.

    After every iteration the hard decisions of all N variables (posterior < 0, punctured ones
    included) are checked against every check of H. With early_stop, decoding ends after the
    first iteration whose hard decisions have a zero syndrome, or at iter_max. Returns the 1024
    decoded bits, the number of iterations run and syndrome_ok, whether the hard decisions after
    the last iteration have a zero syndrome. trace, when given, is called as
    trace(iteration, layer, posteriors) after every layer, with iteration counting from 1 and a
    copy of all N posteriors.
    """
    code = ccsds_ldpc.code(rate_index)
    llrs = np.asarray(llrs, dtype=np.int64)
    assert llrs.shape == (code.n,)
    assert llrs.min(initial=0) >= LLR_MIN and llrs.max(initial=0) <= LLR_MAX
    iter_max = max(1, iter_max)

    posteriors = np.zeros(code.N, dtype=np.int64)
    posteriors[:code.n] = llrs
    variables = [code.layer_variables(layer) for layer in range(len(code.layers))]
    messages = [np.zeros(v.shape, dtype=np.int64) for v in variables]
    rows = np.arange(code.S)

    iteration = 0
    syndrome_ok = False
    while iteration < iter_max:
        iteration += 1
        for layer, v in enumerate(variables):
            q = posteriors[v] - messages[layer]
            magnitude = np.minimum(np.abs(q), MAGNITUDE_MAX)
            negative = q < 0

            # two smallest magnitudes and the edge of the smallest
            first = np.argmin(magnitude, axis=1)
            min1 = magnitude[rows, first]
            min2 = np.partition(magnitude, 1, axis=1)[:, 1]
            parity = np.bitwise_xor.reduce(negative, axis=1)

            # offset and sign
            chosen = np.where(np.arange(v.shape[1]) == first[:, None], min2[:, None], min1[:, None])
            chosen = np.maximum(chosen - 1, 0)
            new = np.where(negative ^ parity[:, None], -chosen, chosen)
            posteriors[v] = np.clip(q + new, -POSTERIOR_MAX, POSTERIOR_MAX)
            messages[layer] = new
            if trace is not None:
                trace(iteration, layer, posteriors.copy())

        # stopping rule
        syndrome_ok = not code.syndrome(posteriors < 0).any()
        if early_stop and syndrome_ok:
            break

    bits = (posteriors[:code.K] < 0).astype(np.uint8)
    return bits, iteration, syndrome_ok


def reference_decode(llrs, rate_index, iter_max, early_stop=False):
    """Edge-by-edge rendering of the same arithmetic and stopping rule."""
    code = ccsds_ldpc.code(rate_index)
    posteriors = [0] * code.N
    posteriors[:code.n] = [int(x) for x in llrs]
    checks = code.check_rows()
    messages = [[0] * len(row) for row in checks]
    iteration = 0
    syndrome_ok = False
    while iteration < max(1, iter_max):
        iteration += 1
        for number, row in enumerate(checks):
            q = [posteriors[v] - r for v, r in zip(row, messages[number])]
            magnitude = [min(abs(x), MAGNITUDE_MAX) for x in q]
            first = min(range(len(row)), key=lambda e: magnitude[e])
            min1 = magnitude[first]
            min2 = min(magnitude[e] for e in range(len(row)) if e != first)
            parity = sum(x < 0 for x in q) & 1
            for e, v in enumerate(row):
                size = max((min2 if e == first else min1) - 1, 0)
                new = -size if parity ^ (q[e] < 0) else size
                posteriors[v] = max(-POSTERIOR_MAX, min(POSTERIOR_MAX, q[e] + new))
                messages[number][e] = new
        syndrome_ok = not any(sum(posteriors[v] < 0 for v in row) & 1 for row in checks)
        if early_stop and syndrome_ok:
            break
    return [int(p < 0) for p in posteriors[:code.K]], iteration, syndrome_ok


def noiseless_llrs(codeword, n):
    return np.where(np.asarray(codeword[:n]) == 1, -4, 4)


def stopping_errors(llrs, rate_index, iter_max, early_stop):
    """Check decode's iterations and syndrome_ok against the dense H, from its trace alone."""
    code = ccsds_ldpc.code(rate_index)
    h = code.parity_check_matrix().astype(np.int64)
    last_layer = len(code.layers) - 1
    zero = {}
    hard = {}

    def after_layer(iteration, layer, posteriors):
        if layer == last_layer:
            hard[iteration] = (posteriors < 0).astype(np.int64)
            zero[iteration] = not ((h @ hard[iteration]) & 1).any()

    bits, count, syndrome_ok = decode(llrs, rate_index, iter_max, early_stop, trace=after_layer)
    errors = []
    if sorted(zero) != list(range(1, count + 1)):
        errors.append("traced iterations %s, %d reported" % (sorted(zero), count))
        return errors, count, syndrome_ok
    first = min((i for i in zero if zero[i]), default=None)
    expected = min(first, iter_max) if early_stop and first is not None else iter_max
    if count != expected:
        errors.append("%d iterations, first zero syndrome after %s, limit %d" % (count, first, iter_max))
    if syndrome_ok != zero[count]:
        errors.append("syndrome_ok %d, syndrome after iteration %d %s"
                      % (syndrome_ok, count, "zero" if zero[count] else "not zero"))
    if not np.array_equal(bits, hard[count][:code.K]):
        errors.append("decoded bits differ from the last hard decisions")
    return errors, count, syndrome_ok


def selftest():
    failures = []

    def check(condition, text):
        print("%-60s %s" % (text, "ok" if condition else "FAIL"))
        if not condition:
            failures.append(text)

    rng = np.random.default_rng(2024)
    for rate_index in range(3):
        code = ccsds_ldpc.code(rate_index)
        label = "rate %s:" % code.rate

        # layer property
        single = all(np.unique(code.layer_variables(layer)).size == code.layer_variables(layer).size
                     for layer in range(len(code.layers)))
        check(single, label + " every variable at most once in a layer")

        # tables against the known generator
        w = code.parity_generator.T[:, :2 * code.M]
        crc = zlib.crc32(np.packbits(w, axis=1).tobytes())
        check(crc == GENERATOR_CRC[rate_index], label + " generator crc32 0x%08x" % crc)

        # encoder
        words = [code.encode(rng.integers(0, 2, code.K, dtype=np.uint8)) for _ in range(4)]
        words.append(code.encode(np.zeros(code.K, dtype=np.uint8)))
        check(all(not code.syndrome(word).any() for word in words), label + " H*c = 0 on encoded words")
        h = code.parity_check_matrix()
        dense = all(not ((h.astype(np.int64) @ word) & 1).any() for word in words)
        check(dense, label + " H*c = 0 with the dense matrix")

        # noiseless codewords
        # The punctured posteriors start at 0, and the third block row sets them in the first
        # iteration, so every noiseless codeword stops after one.
        results = [decode(noiseless_llrs(word, code.n), rate_index) for word in words]
        check(all(np.array_equal(bits, word[:code.K]) and count == 1 and syndrome_ok
                  for (bits, count, syndrome_ok), word in zip(results, words)),
              label + " noiseless codewords decode in one iteration")

        # vectorized decoder against the edge-by-edge one
        llrs = channel_llrs(words[0][:code.n], 1.0, code.K / code.n, seed=rate_index)
        bits, count, syndrome_ok = decode(llrs, rate_index, iter_max=3, early_stop=False)
        reference = reference_decode(llrs, rate_index, 3)
        check(count == 3 and (bits.tolist(), count, syndrome_ok) == reference,
              label + " matches the edge-by-edge decoder")
        llrs = noise_llrs(words[1][:code.n], STOPPING_SIGMA[rate_index][1], seed=rate_index)
        result = decode(llrs, rate_index)
        reference = reference_decode(llrs, rate_index, 10, early_stop=True)
        check(result[0].tolist() == reference[0] and result[1:] == reference[1:] and 1 < result[1] < 10,
              label + " matches it with early stopping, %d iterations" % result[1])

        # stopping rule and syndrome_ok, from the trace
        errors = []
        stops = []
        for sigma in STOPPING_SIGMA[rate_index]:
            for _ in range(6):
                word = code.encode(rng.integers(0, 2, code.K, dtype=np.uint8))
                llrs = noise_llrs(word[:code.n], sigma, int(rng.integers(1 << 31)))
                for iter_max, early_stop in ((10, True), (10, False), (3, True)):
                    found, count, syndrome_ok = stopping_errors(llrs, rate_index, iter_max, early_stop)
                    errors += ["sigma %.1f, limit %d, early_stop %d: %s" % (sigma, iter_max, early_stop, text)
                               for text in found]
                    if iter_max == 10 and early_stop:
                        stops.append(count if syndrome_ok else None)
        for text in errors[:5]:
            print("  " + text)
        converged = [count for count in stops if count is not None]
        check(not errors and len(set(converged)) > 2 and None in stops,
              label + " stops at the first zero syndrome (%d to %d, %d never)"
              % (min(converged, default=0), max(converged, default=0), stops.count(None)))

    print("%d failed" % len(failures) if failures else "all passed")
    return 1 if failures else 0


def speed():
    for rate_index in range(3):
        code = ccsds_ldpc.code(rate_index)
        word = code.encode(np.zeros(code.K, dtype=np.uint8))
        llrs = channel_llrs(word[:code.n], -1.0, code.K / code.n, seed=1)
        start = time.perf_counter()
        for _ in range(5):
            decode(llrs, rate_index, iter_max=10, early_stop=False)
        print("rate %s: %.3f s a codeword at 10 iterations" % (code.rate, (time.perf_counter() - start) / 5))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--speed", action="store_true", help="time one codeword at 10 iterations")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if args.speed:
        return speed()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
