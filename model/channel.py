"""BPSK over AWGN with 5-bit LLR quantization, and the test-case file writer."""

import os

import numpy as np

LLR_MIN = -16
LLR_MAX = 15


def channel_llrs(bits, ebn0_db, rate, seed, scale=4.0):
    """Return 5-bit LLRs for code bits sent as +1 (bit 0) and -1 (bit 1).

    The received sample y = x + n is quantized as round(scale * y), clipped to 5 bits,
    so a noiseless symbol reads +/-scale.
    """
    rng = np.random.default_rng(seed)
    x = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    sigma = np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))
    y = x + sigma * rng.standard_normal(x.shape)
    q = np.rint(scale * y)
    return np.clip(q, LLR_MIN, LLR_MAX).astype(np.int64)


def noise_llrs(bits, sigma, seed, amplitude=4.0):
    """Return 5-bit LLRs round(amplitude (1 - 2 c) + sigma n), with n a standard normal sample."""
    rng = np.random.default_rng(seed)
    x = amplitude * (1.0 - 2.0 * np.asarray(bits, dtype=np.float64))
    q = np.rint(x + sigma * rng.standard_normal(x.shape))
    return np.clip(q, LLR_MIN, LLR_MAX).astype(np.int64)


def pack_beats(llrs, last_flags=True):
    """Pack LLRs four to a beat, the earliest in bits [4:0]; bit 20 marks the last beat."""
    llrs = list(llrs)
    assert len(llrs) % 4 == 0
    beats = []
    for b in range(len(llrs) // 4):
        word = 0
        for i in range(4):
            word |= (int(llrs[4 * b + i]) & 0x1F) << (5 * i)
        beats.append(word)
    if last_flags and beats:
        beats[-1] |= 1 << 20
    return beats


def pack_decoded(bits):
    """Pack decoded bits into 32-bit beats, the earliest in bit 0."""
    bits = [int(b) for b in bits]
    beats = []
    for start in range(0, len(bits), 32):
        word = 0
        for i, bit in enumerate(bits[start:start + 32]):
            word |= bit << i
        beats.append(word)
    return beats


def write_case(directory, name, sym_beats, dec_beats, statuses, config, header=""):
    """Write one case as $readmemh files, each starting with header.

    <name>.sym.hex     one beat a line: bit 20 sym_last, bits [19:0] sym_data
    <name>.dec.hex     one expected decoded beat a line
    <name>.status.hex  one expected dec_status a line, one line a codeword
    <name>.cfg.hex     the CONFIG register value used for the whole case
    <name>.len.hex     counts of sym beats, decoded beats and codewords
    """
    os.makedirs(directory, exist_ok=True)
    base = os.path.join(directory, name)
    with open(base + ".sym.hex", "w") as f:
        f.write(header)
        f.writelines("%06x\n" % b for b in sym_beats)
    with open(base + ".dec.hex", "w") as f:
        f.write(header)
        f.writelines("%08x\n" % b for b in dec_beats)
    with open(base + ".status.hex", "w") as f:
        f.write(header)
        f.writelines("%02x\n" % s for s in statuses)
    with open(base + ".cfg.hex", "w") as f:
        f.write(header)
        f.write("%08x\n" % config)
    with open(base + ".len.hex", "w") as f:
        f.write(header)
        f.write("%08x\n%08x\n%08x\n" % (len(sym_beats), len(dec_beats), len(statuses)))


def config_word(code, ldpc_iter=10, turbo_iter=8, early_stop=1):
    return (code & 3) | ((ldpc_iter & 15) << 4) | ((turbo_iter & 15) << 8) | ((early_stop & 1) << 12)


def status_word(code, iterations, syndrome_ok, length_error):
    return (code & 3) | ((iterations & 15) << 2) | ((syndrome_ok & 1) << 6) | ((length_error & 1) << 7)
