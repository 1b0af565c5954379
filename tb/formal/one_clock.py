import re
import sys

# The RTL has no clock gate cell, since its enables sit in the registers, so the harness clock
# has to reach every register. A cell read as a black box (a gate, a macro) would leave a free
# output in the proof, and a derived clock would step its registers wrongly, so both stop it.

text = open(sys.argv[1]).read()
cell_pattern = re.compile(r"^\s*cell (\S+) (\S+)\n(.*?)^\s*end\n", re.S | re.M)

registers = 0
for match in cell_pattern.finditer(text):
    kind, name, body = match.groups()
    if not kind.startswith("$"):
        raise SystemExit("one_clock: %s is a %s, not a built-in cell" % (name, kind))
    if re.fullmatch(r"\$(dlatch|adlatch|dlatchsr|sr)", kind):
        raise SystemExit("one_clock: %s is a latch (%s)" % (name, kind))
    if re.fullmatch(r"\$(a|s|al)?dff(e|sr|sre)?|\$sdffc?e", kind):
        clock = re.search(r"^\s*connect \\CLK (.*)$", body, re.M).group(1)
        if clock != "\\clk":
            raise SystemExit("one_clock: %s is clocked by %s" % (name, clock))
        registers += 1
if registers == 0:
    raise SystemExit("one_clock: no register found")
print("one_clock: %d register cells, all on clk" % registers)
