"""Cycle model of the LDPC decoder's memory schedule.

Run it to print the cycles per codeword and per iteration of each rate. The timing
constants are those of the RTL (rtl/ldpc_decoder.sv, rtl/ldpc_schedule.sv and
rtl/ldpc_lane.sv); a change to either side must be made in both. The bank offsets,
edge orders, group orders and stall counts that it settles are written into
rtl/ldpc_tables_pkg.sv by gen_ldpc_tables.py.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ccsds_ldpc import code  # noqa: E402

LANES = 8
RATES = 3
ITERATIONS = 10
BUDGET = 11500
BANK_WORDS = 256
CHECK_ROWS = 256
CHECK_ROW_BITS = 160
LANE_FIELD = CHECK_ROW_BITS // LANES
MAGNITUDE_BITS = 5
SEARCH_SEED = 7
SEARCH_ROUNDS = 6

# edge pipeline: the update of an edge read in cycle t comes in t + d + UPDATE, its write in
# t + write_latency(d), and the check rows of a group read from t go back in t + d + CHECK_WRITE
UPDATE = 5
CHECK_WRITE = 7
WRITE = 7

# control latencies, in cycles after the start pulse or between phases
COPY_FIRST_DECISION = 2
COPY_DONE_TO_DECODE = 1
BEGIN_TO_READ = 4
# decided is the last update of an iteration, one cycle before its last report. The parities
# of its syndrome are complete three cycles after that report and the kill comes one cycle
# later, so no write of the next iteration may reach a memory before decided + 6.
KILL_MARGIN = 6
DECODE_END_TO_OUTPUT = 5


def write_latency(degree):
    # odd degrees take one more stage so that the latency stays odd
    return degree + WRITE + degree % 2


def index_bits(degree):
    return max(1, (degree - 1).bit_length())


def signs_in_first_row(degree):
    return min(degree, LANE_FIELD - 2 * MAGNITUDE_BITS - index_bits(degree))


def check_rows(degree):
    return 1 if signs_in_first_row(degree) == degree else 2


def row_fits(degree):
    first = 2 * MAGNITUDE_BITS + index_bits(degree) + signs_in_first_row(degree)
    second = degree - signs_in_first_row(degree)
    return first <= LANE_FIELD and second <= LANE_FIELD and check_rows(degree) <= 2


class Plan:
    """Tables of one rate: bank offsets, edge orders, group orders, stalls and row bases."""

    def __init__(self, rate_index):
        c = code(rate_index)
        self.rate_index = rate_index
        self.rate = c.rate
        self.S = c.S
        self.T = c.S // LANES
        self.n = c.n
        self.N = c.N
        self.K = c.K
        self.code_layers = [list(layer) for layer in c.layers]
        self.subcolumns = c.N // c.S
        self.transmitted_subcolumns = c.n // c.S
        self.degrees = [len(layer) for layer in self.code_layers]
        self.offset = [0] * self.subcolumns
        self.order = [list(layer) for layer in self.code_layers]
        self.first_group = [0] * len(self.code_layers)
        self.stalls = None
        self.row_base = []
        base = 0
        for d in self.degrees:
            self.row_base.append(base)
            base += self.T * check_rows(d)
        self.rows = base

    def word(self, subcolumn, w):
        return subcolumn * self.T + w

    def bank(self, subcolumn, w):
        return (w + self.offset[subcolumn]) & 1

    def groups(self, layer):
        return [(self.first_group[layer] + p) % self.T for p in range(self.T)]

    def edges(self, layer, position):
        order = self.order[layer]
        return order if position % 2 == 0 else order[::-1]

    def reads(self, layer, position):
        g = self.groups(layer)[position]
        result = []
        for subcolumn, shift in self.edges(layer, position):
            a = (g + shift) % self.S
            w = a % self.T
            result.append((self.word(subcolumn, w), self.bank(subcolumn, w), a // self.T))
        return result


class Memory:
    """Reservations of the posterior and check memory ports."""

    def __init__(self):
        self.post_read = {}
        self.post_write = {}
        self.last_write = {}
        self.check_read = set()
        self.check_write = set()
        self.writes = 0

    def fits(self, plan, layer, position, t, first_iteration):
        d = plan.degrees[layer]
        latency = write_latency(d)
        for e, (word, bank, _) in enumerate(plan.reads(layer, position)):
            r = t + e
            other = self.post_write.get(r)
            if other is not None and other[0] == bank:
                return False
            if self.last_write.get(word, -1) >= r:
                return False
            if r + latency in self.post_write:
                return False
        if not first_iteration:
            for row in range(check_rows(d)):
                if t + row in self.check_write:
                    return False
        return True

    def place(self, plan, layer, position, t, first_iteration):
        d = plan.degrees[layer]
        latency = write_latency(d)
        for e, (word, bank, _) in enumerate(plan.reads(layer, position)):
            r = t + e
            assert r not in self.post_read, "two reads in cycle %d" % r
            self.post_read[r] = bank
            assert r + latency not in self.post_write, "two writes in cycle %d" % (r + latency)
            self.post_write[r + latency] = (bank, word)
            self.last_write[word] = r + latency
        for row in range(check_rows(d)):
            if not first_iteration:
                assert t + row not in self.check_write
                self.check_read.add(t + row)
            assert t + d + CHECK_WRITE + row not in self.check_write
            assert t + d + CHECK_WRITE + row not in self.check_read
            self.check_write.add(t + d + CHECK_WRITE + row)

    def copy_write(self, cycle, word, bank):
        assert cycle not in self.post_write, "two copy writes in cycle %d" % cycle
        self.post_write[cycle] = (bank, word)
        self.last_write[word] = cycle
        self.writes += 1


def copy_in(plan, memory):
    """Copy-in as the RTL runs it, one cycle at a time; returns the cycle that begins decoding.

    Cycle 0 holds the start pulse. A ring word decided in cycle c is requested in c+1 and
    lands in the transpose buffer in c+3; a posterior write decided in c is requested in c+1.
    Writes of the transpose buffer have priority, and the punctured words are cleared in the
    cycles between them.
    """
    units = 1 if plan.T == 2 * LANES else 2
    subcolumns = plan.transmitted_subcolumns
    clears = (plan.subcolumns - subcolumns) * plan.T
    fill = [0, 0]
    drain = [0, 0]
    landed = 0
    cleared = 0
    pipe = [None, None, None]
    ring_reads = 0
    cycle = COPY_FIRST_DECISION
    while True:
        land = pipe[2]
        if units == 1:
            fill_go = fill[0] != subcolumns and drain[0] >= fill[0]
        else:
            fill_go = fill[0] != subcolumns and drain[0] + 1 >= fill[0]
        drain_go = drain[0] != landed
        clear_go = not drain_go and cleared != clears
        if drain[0] == subcolumns and cleared == clears:
            return cycle + 1 + COPY_DONE_TO_DECODE
        if drain_go:
            subcolumn, w = drain
            memory.copy_write(cycle + 1, plan.word(subcolumn, w), plan.bank(subcolumn, w))
        elif clear_go:
            subcolumn = subcolumns + cleared // plan.T
            w = cleared % plan.T
            memory.copy_write(cycle + 1, plan.word(subcolumn, w), plan.bank(subcolumn, w))
            cleared += 1
        pipe = [fill[1] if fill_go else None, pipe[0], pipe[1]]
        if land is not None and land == plan.T - 1:
            landed += 1
        if fill_go:
            ring_reads += 1
            fill = [fill[0], fill[1] + 1] if fill[1] != plan.T - 1 else [fill[0] + 1, 0]
        if drain_go:
            drain = [drain[0], drain[1] + 1] if drain[1] != plan.T - 1 else [drain[0] + 1, 0]
        cycle += 1
        assert ring_reads * LANES <= plan.n


class Decode:
    """Layer start times of one codeword, settled greedily or taken from a stall table.

    The groups of a layer follow each other without a gap, so a stall is only ever
    inserted in front of a layer.
    """

    def __init__(self, plan, iterations, stalls=None, copy=True):
        self.plan = plan
        self.memory = Memory()
        self.stalls_used = []
        self.iteration_end = []
        self.decisions = []
        self.first_writes = []
        self.decode_begin = copy_in(plan, self.memory) if copy else 0
        self.decode_start = self.decode_begin + BEGIN_TO_READ
        t_next = self.decode_start
        previous = None
        decided = None
        for iteration in range(iterations):
            first = iteration == 0
            table = []
            for layer in range(len(plan.degrees)):
                d = plan.degrees[layer]
                earliest = t_next

                # one result register a lane: a group's minimum waits for the last update
                # of the group before it
                if previous is not None:
                    pt, pd = previous
                    earliest = max(earliest, pt + 2 * pd - d)

                # the next iteration may be killed, so it writes nothing before the decision
                if decided is not None and layer == 0:
                    earliest = max(earliest, decided + KILL_MARGIN - write_latency(d))
                    earliest = max(earliest, decided + KILL_MARGIN - d - CHECK_WRITE)
                if stalls is None:
                    t = earliest
                    while not self.layer_fits(layer, t, first):
                        t += 1
                else:
                    t = t_next + stalls[layer]
                    assert t >= earliest, "rate %s layer %d starts early" % (plan.rate, layer)
                    assert self.layer_fits(layer, t, first), \
                        "rate %s layer %d collides" % (plan.rate, layer)
                table.append(t - t_next)
                if layer == 0 and decided is not None:
                    self.first_writes.append(min(t + write_latency(d), t + d + CHECK_WRITE))
                for position in range(plan.T):
                    self.memory.place(plan, layer, position, t + position * d, first)
                previous = (t + (plan.T - 1) * d, d)
                t_next = t + plan.T * d
            pt, pd = previous
            decided = pt + 2 * pd + UPDATE - 1
            self.decisions.append(decided)
            self.stalls_used.append(table)
            self.iteration_end.append(max(self.memory.post_write))

    def layer_fits(self, layer, t, first):
        d = self.plan.degrees[layer]
        return all(self.memory.fits(self.plan, layer, position, t + position * d, first)
                   for position in range(self.plan.T))


def settle(plan):
    """Greedy steady-state stall table, the larger of the second and third iteration."""
    run = Decode(plan, 3, copy=False)
    return [max(a, b) for a, b in zip(run.stalls_used[1], run.stalls_used[2])]


def balance_offsets(plan, rng):
    """Bank offsets per sub-column so that every layer can alternate banks."""
    layers = plan.code_layers

    def layer_badness(layer, offset):
        ones = sum((shift + offset[subcolumn]) & 1 for subcolumn, shift in layer)
        if len(layer) % 2 == 0:
            return abs(2 * ones - len(layer)) // 2
        return max(0, abs(2 * ones - len(layer)) - 1) // 2

    def badness(offset):
        return sum(layer_badness(layer, offset) for layer in layers)

    def unbalanced(offset):
        return [layer for layer in layers if layer_badness(layer, offset)]

    offset = [rng.randrange(2) for _ in range(plan.subcolumns)]
    score = badness(offset)
    for _ in range(200000):
        if score == 0:
            break
        layer = rng.choice(unbalanced(offset))
        if rng.random() < 0.3:
            s = rng.choice(layer)[0]
        else:
            costs = []
            for subcolumn, _ in layer:
                offset[subcolumn] ^= 1
                costs.append((badness(offset), subcolumn))
                offset[subcolumn] ^= 1
            s = min(costs)[1]
        offset[s] ^= 1
        score = badness(offset)
    assert score == 0, "rate %s: no bank offsets let every layer alternate" % plan.rate
    return offset


def alternating_order(plan, layer, rng):
    """An edge order of a layer whose banks alternate within a group."""
    edges = plan.code_layers[layer]
    parity = [(shift + plan.offset[subcolumn]) & 1 for subcolumn, shift in edges]
    zeros = [e for e, p in zip(edges, parity) if p == 0]
    ones = [e for e, p in zip(edges, parity) if p == 1]
    rng.shuffle(zeros)
    rng.shuffle(ones)
    if len(ones) > len(zeros) or (len(ones) == len(zeros) and rng.randrange(2)):
        zeros, ones = ones, zeros
    order = []
    for i in range(len(edges)):
        order.append(zeros[i // 2] if i % 2 == 0 else ones[i // 2])
    return order


def alternates(plan):
    for layer in range(len(plan.degrees)):
        for position in range(plan.T):
            banks = [bank for _, bank, _ in plan.reads(layer, position)]
            if any(a == b for a, b in zip(banks, banks[1:])):
                return False
    return True


def search(plan):
    """Bank offsets, then edge and group orders that keep the stalls low."""
    rng = random.Random(SEARCH_SEED + plan.rate_index)
    plan.offset = balance_offsets(plan, rng)
    plan.order = [alternating_order(plan, layer, rng) for layer in range(len(plan.degrees))]
    assert alternates(plan)
    best = sum(settle(plan))
    for _ in range(SEARCH_ROUNDS):
        for layer in range(len(plan.degrees)):
            for _ in range(12):
                saved = (plan.order[layer], plan.first_group[layer])
                plan.order[layer] = alternating_order(plan, layer, rng)
                plan.first_group[layer] = rng.randrange(plan.T)
                cost = sum(settle(plan))
                if cost < best:
                    best = cost
                else:
                    plan.order[layer], plan.first_group[layer] = saved
    plan.stalls = settle(plan)
    return plan


def output_cycles(plan, begin):
    """Read-out of variables 0..K-1 as the RTL runs it, with the receiver always ready.

    The read-out sees its start in cycle begin, so it decides from begin+1. A posterior read
    decided in c lands in c+3, and a beat decided in c is taken in c+1. Returns the cycle in
    which the last beat is taken.
    """
    units = 1 if plan.T == 2 * LANES else 2
    subcolumns = plan.K // plan.S
    beats = plan.S // 32
    read = [0, 0]
    beat = [0, 0]
    landed = 0
    pipe = [None, None, None]
    cycle = begin + 1
    while True:
        land = pipe[2]
        if units == 1:
            read_go = read[0] != subcolumns and beat[0] >= read[0]
        else:
            read_go = read[0] != subcolumns and beat[0] + 1 >= read[0]
        beat_go = beat[0] != landed
        if beat_go and beat[0] == subcolumns - 1 and beat[1] == beats - 1:
            return cycle + 1
        pipe = [read[1] if read_go else None, pipe[0], pipe[1]]
        if land is not None and land == plan.T - 1:
            landed += 1
        if read_go:
            read = [read[0], read[1] + 1] if read[1] != plan.T - 1 else [read[0] + 1, 0]
        if beat_go:
            beat = [beat[0], beat[1] + 1] if beat[1] != beats - 1 else [beat[0] + 1, 0]
        cycle += 1


def build(rate_index):
    plan = Plan(rate_index)
    for d in set(plan.degrees):
        assert row_fits(d), "rate %s: degree %d does not fit its check rows" % (plan.rate, d)
    assert plan.rows <= CHECK_ROWS
    assert plan.subcolumns * plan.T // 2 <= BANK_WORDS
    return search(plan)


def codeword(plan, iterations_run, limit=ITERATIONS):
    """Cycles from the start pulse to the last beat taken, and the cycles of each phase."""
    speculative = min(limit, iterations_run + 1)
    run = Decode(plan, speculative, stalls=plan.stalls)
    for i, decided in enumerate(run.decisions[:-1]):
        assert run.first_writes[i] >= decided + KILL_MARGIN, "rate %s: iteration %d writes before the decision" % (
            plan.rate, i + 2)
    output_begin = run.iteration_end[iterations_run - 1] + DECODE_END_TO_OUTPUT
    last = output_cycles(plan, output_begin)
    return {
        "copy": run.decode_begin,
        "decode": output_begin - run.decode_begin,
        "output": last - output_begin + 1,
        "total": last + 1,
        "iteration": (run.iteration_end[iterations_run - 1] - run.decode_start) / iterations_run,
    }


def report(plan, iterations=ITERATIONS):
    r = codeword(plan, iterations, iterations)
    r["edges"] = sum(plan.degrees) * plan.T
    r["stalls"] = sum(plan.stalls)
    return r


def main(argv):
    failed = False
    plans = [build(rate_index) for rate_index in range(RATES)]
    print("rate  edge cycles  stalls  per iteration  copy  decode  output  codeword at %d iterations" % ITERATIONS)
    for plan in plans:
        r = report(plan)
        print("%-5s %11d %7d %14.1f %5d %7d %7d %9d" % (
            plan.rate, r["edges"], r["stalls"], r["iteration"], r["copy"], r["decode"], r["output"], r["total"]))
        if plan.rate_index == 0 and r["total"] > BUDGET:
            failed = True
    print()
    print("cycles per codeword by iterations run, limit %d, early stop on" % ITERATIONS)
    print("rate  " + " ".join("%6d" % k for k in range(1, ITERATIONS + 1)))
    for plan in plans:
        totals = [codeword(plan, k)["total"] for k in range(1, ITERATIONS + 1)]
        print("%-5s " % plan.rate + " ".join("%6d" % total for total in totals))
    if failed:
        print("rate 1/2 misses the budget of %d cycles" % BUDGET)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
