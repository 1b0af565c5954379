import re
import sys

# defects planted by the bad-input run
SWAP_CHAIN, SWAP_FIRST, SWAP_SECOND = 3, 100, 200
CUT_CHAIN, CUT_POSITION = 7, 50


def statement_span(text, name):
    plain = name.replace("\\", "")
    match = re.search(r"\s(\\" + re.escape(plain) + r"|" + re.escape(plain) + r")\s+\(", text)
    if not match:
        raise SystemExit("corrupt: instance %s not found" % plain)
    return match.start(), text.index(";", match.start())


def scan_input(text, name):
    start, end = statement_span(text, name)
    match = re.search(r"\.SCD\((\\\S+ |[^()\s]+)\)", text[start:end])
    if not match:
        raise SystemExit("corrupt: %s has no SCD connection" % name)
    return start + match.start(1), start + match.end(1), match.group(1)


def connect(text, name, net):
    start, end, old = scan_input(text, name)
    return text[:start] + net + text[end:]


netlist, record_path, output = sys.argv[1:]
chains = {}
for line in open(record_path):
    index, name = line.split()
    chains.setdefault(int(index), []).append(name)
text = open(netlist).read()

first = chains[SWAP_CHAIN][SWAP_FIRST - 1]
second = chains[SWAP_CHAIN][SWAP_SECOND - 1]
first_net = scan_input(text, first)[2]
second_net = scan_input(text, second)[2]
text = connect(text, first, second_net)
text = connect(text, second, first_net)
print("corrupt: chain %d swaps the scan inputs of flops %d and %d" % (SWAP_CHAIN, SWAP_FIRST, SWAP_SECOND))

cut = chains[CUT_CHAIN][CUT_POSITION - 1]
text = connect(text, cut, "scan_cut")
text = re.sub(r"\n wire ", "\n wire scan_cut;\n wire ", text, count=1)
print("corrupt: chain %d leaves the scan input of flop %d undriven" % (CUT_CHAIN, CUT_POSITION))

open(output, "w").write(text)
