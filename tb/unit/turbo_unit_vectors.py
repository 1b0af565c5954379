"""Vectors for the turbo decoder unit bench.

For every case it writes, under the output folder, the input ring words, the
expected hard-decision beats and status of each codeword, and the expected
stream of posterior-bank writes (pass by pass) that the reference model implies.
Cases come from tests/cases when their files exist, and are generated here
otherwise.
"""

import argparse
import os
import sys
import zlib

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ccsds_turbo as code  # noqa: E402
import channel  # noqa: E402
import turbo_model  # noqa: E402

K = code.K
BEATS = code.SYMBOLS // 4
WORDS = BEATS // 2


def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip() and not line.startswith("//")]


def case_from_files(name):
    base = os.path.join(ROOT, "tests", "cases", name)
    beats = read_hex(base + ".sym.hex")
    config = read_hex(base + ".cfg.hex")[0]
    codewords = []
    current = []
    for beat in beats:
        current.append(beat & 0xFFFFF)
        if beat >> 20 & 1:
            codewords.append(current)
            current = []
    length_errors = [int(len(words) != BEATS) for words in codewords]
    llrs = []
    for words in codewords:
        values = []
        for beat in words[:BEATS] + [0] * (BEATS - len(words[:BEATS])):
            for i in range(4):
                v = beat >> (5 * i) & 0x1F
                values.append(v - 32 if v & 0x10 else v)
        llrs.append(np.array(values, dtype=np.int64))
    iterations = config >> 8 & 15
    iterations = min(max(iterations, 1), 8)
    return llrs, iterations, length_errors, read_hex(base + ".status.hex"), read_hex(base + ".dec.hex")


def generated_case(name):
    rng = np.random.default_rng(zlib.crc32(name.encode()))
    if name == "unit_clean":
        bits = [rng.integers(0, 2, K)]
        llrs = [turbo_model.noiseless_llrs(bits[0])]
        return llrs, 8
    if name == "unit_noisy":
        bits = [rng.integers(0, 2, K)]
        llrs = [channel.channel_llrs(code.encode(bits[0]), 1.0, 0.5, seed=11)]
        return llrs, 8
    if name == "unit_saturated":
        llrs = [np.where(rng.integers(0, 2, code.SYMBOLS) == 0, 15, -16)]
        return llrs, 8
    if name == "unit_iter2":
        bits = [rng.integers(0, 2, K)]
        llrs = [channel.channel_llrs(code.encode(bits[0]), 0.8, 0.5, seed=12)]
        return llrs, 2
    if name == "unit_stream":
        llrs = []
        for seed in range(3):
            bits = rng.integers(0, 2, K)
            llrs.append(channel.channel_llrs(code.encode(bits), 1.2, 0.5, seed=20 + seed))
        return llrs, 8
    raise SystemExit("unknown case " + name)


def pack(values, per_word, width):
    words = []
    for start in range(0, len(values), per_word):
        word = 0
        for i, v in enumerate(values[start:start + per_word]):
            word |= (int(v) & ((1 << width) - 1)) << (width * i)
        words.append(word)
    return words


def post_writes(llrs, iterations):
    """Expected posterior writes of one codeword: (address, bank1, bank0) per word."""
    passes = []

    def trace(event, fields):
        if event == "pass":
            passes.append(fields)

    bits = turbo_model.decode(llrs, iterations, trace=trace)
    writes = []
    pi = code.PI
    for index, fields in enumerate(passes):
        last = index == len(passes) - 1
        if fields["decoder"] == 1:
            x = fields["x"]
            bank0 = pack(x[0::2], 8, 8)
            bank1 = pack(x[1::2], 8, 8)
            base = 0
        elif not last:
            y = fields["y"]
            bank1 = pack(y[pi[0::2]], 8, 8)
            bank0 = pack(y[pi[1::2]], 8, 8)
            base = 112
        else:
            hard = (fields["llr"][:K] < 0).astype(np.int64)
            bank1 = pack(hard[0::2], 64, 1)
            bank0 = pack(hard[1::2], 64, 1)
            base = 224
        for i, (w0, w1) in enumerate(zip(bank0, bank1)):
            writes.append((base + i, w1, w0))
    return bits, writes


def ring_words(llrs):
    beats = channel.pack_beats(llrs, last_flags=False)
    return [beats[2 * w] | beats[2 * w + 1] << 20 for w in range(WORDS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    name = args.case
    if os.path.exists(os.path.join(ROOT, "tests", "cases", name + ".sym.hex")):
        llrs, iterations, length_errors, statuses, dec = case_from_files(name)
    else:
        llrs, iterations = generated_case(name)
        length_errors = [0] * len(llrs)
        statuses = None
        dec = None

    ring = []
    writes = []
    expected_dec = []
    expected_status = []
    for k, values in enumerate(llrs):
        bits, codeword_writes = post_writes(values, iterations)
        ring += ring_words(values)
        writes += codeword_writes
        expected_dec += channel.pack_decoded(bits)
        expected_status.append(channel.status_word(3, iterations, 0, length_errors[k]))

    # files of the cases must agree with the model
    if dec is not None and dec != expected_dec:
        print("%s: decoded beats in tests/cases differ from the model" % name)
    if statuses is not None and statuses != expected_status:
        print("%s: status in tests/cases differs from the model" % name)
    if statuses is not None:
        expected_status = statuses
    if dec is not None:
        expected_dec = dec

    base = os.path.join(args.out, name)
    with open(base + ".ring.hex", "w") as f:
        f.writelines("%010x\n" % w for w in ring)
    with open(base + ".hd.hex", "w") as f:
        f.writelines("%08x\n" % w for w in expected_dec)
    with open(base + ".status.hex", "w") as f:
        f.writelines("%02x\n" % s for s in expected_status)
    with open(base + ".post.hex", "w") as f:
        f.writelines("%02x%016x%016x\n" % w for w in writes)
    with open(base + ".lenerr.hex", "w") as f:
        f.writelines("%x\n" % e for e in length_errors)
    with open(base + ".len.hex", "w") as f:
        f.write("%08x\n%08x\n%08x\n%08x\n" % (len(llrs), iterations, len(writes), len(expected_dec)))
    print("%s: %d codewords, %d iterations, %d posterior writes" % (name, len(llrs), iterations, len(writes)))


if __name__ == "__main__":
    main()
