import re
import sys

# The proofs clock every register each step, so a register behind a clock gate becomes one on
# the free clock with the gate's enable. The kit's gate latches GATE | SCE while the clock is
# low, so its output rises exactly at the edges where that enable was high before the edge.
# SCE is tied low in the harnesses, which the script checks.

source, output = sys.argv[1:]
text = open(source).read()

cell_pattern = re.compile(r"^(\s*)cell (\S+) (\S+)\n(.*?)^\s*end\n", re.S | re.M)


def connections(body):
    return dict(re.findall(r"^\s*connect \\(\w+) (.*)$", body, re.M))


gates = {}
for match in cell_pattern.finditer(text):
    kind, name, body = match.group(2), match.group(3), match.group(4)
    if kind == "\\sg13g2_slgcp_1":
        pins = connections(body)
        if pins.get("SCE") != "1'0":
            raise SystemExit("ungate: %s has SCE at %s, not tied low" % (name, pins.get("SCE")))
        gates[pins["GCLK"]] = (name, pins["CLK"], pins["GATE"])
if not gates:
    raise SystemExit("ungate: no clock gate found")

counts = {gclk: 0 for gclk in gates}
extra = []


def rewrite(match):
    indent, kind, name, body = match.groups()
    if kind == "\\sg13g2_slgcp_1":
        return ""
    pins = connections(body)
    clock = pins.get("CLK")
    if clock not in gates:
        return match.group(0)
    if kind in ("$dff", "$adff", "$aldff"):
        kind = kind + "e"
        body = body + "%s  parameter \\EN_POLARITY 1'1\n%s  connect \\EN %s\n" % (
            indent, indent, gates[clock][2])
    elif kind in ("$dffe", "$adffe", "$aldffe"):
        polarity = re.search(r"parameter \\EN_POLARITY (\S+)", body).group(1)
        if polarity != "1'1":
            raise SystemExit("ungate: %s has an active-low enable" % name)
        joined = "$ungate_enable_%d" % len(extra)
        extra.append("  wire %s\n  cell $and $ungate_and_%d\n    parameter \\A_SIGNED 0\n"
                     "    parameter \\B_SIGNED 0\n    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n"
                     "    parameter \\Y_WIDTH 1\n    connect \\A %s\n    connect \\B %s\n"
                     "    connect \\Y %s\n  end\n"
                     % (joined, len(extra), pins["EN"], gates[clock][2], joined))
        body = re.sub(r"(connect \\EN ).*", lambda found: found.group(1) + joined, body)
    else:
        raise SystemExit("ungate: %s (%s) behind a clock gate is not handled" % (name, kind))
    body = re.sub(r"(connect \\CLK ).*", lambda found: found.group(1) + gates[clock][1], body)
    counts[clock] += 1
    return "%scell %s %s\n%s%send\n" % (indent, kind, name, body, indent)


text = cell_pattern.sub(rewrite, text)
for gclk, (name, clock, enable) in gates.items():
    if counts[gclk] == 0:
        raise SystemExit("ungate: no register behind %s" % name)
    users = re.findall(r"^\s*connect \\\w+ .*" + re.escape(gclk) + r"( |$)", text, re.M)
    if users:
        raise SystemExit("ungate: %s still drives %s" % (name, users[0]))
    print("ungate: %s, %d registers now on %s with enable %s" % (name, counts[gclk], clock, enable))

body_end = None
for match in re.finditer(r"^module (\S+)\n.*?^end\n", text, re.S | re.M):
    if "cell" in match.group(0) and "attribute \\blackbox" not in match.group(0):
        body_end = match.end() - len("end\n")
if body_end is None:
    raise SystemExit("ungate: no module with cells")
text = text[:body_end] + "".join(extra) + text[body_end:]
open(output, "w").write(text)
