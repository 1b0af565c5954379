import re
import sys

# One assertion that every register equals its twin in the mutant copy, except those named by
# the patterns. It only adds to the property, so a proof with it holds without it, and it
# leaves PDR to find why the excepted registers are never read while they differ.

source, output = sys.argv[1], sys.argv[2]
excepted = [re.compile(pattern) for pattern in sys.argv[3:]]
text = open(source).read()

widths = {}
for match in re.finditer(r"^  wire (?:width (\d+) )?(?:\w+ \d+ )*(\\\S+)$", text, re.M):
    widths[match.group(2)] = int(match.group(1) or 1)

pairs = []
skipped = []
seen = set()
for match in re.finditer(r"^  cell \$(?:a?l?dffe?|adffe?|sdffc?e?) \S+\n(.*?)^  end\n", text, re.S | re.M):
    found = re.search(r"^\s*connect \\Q (\\u_clean\.\S+)( \[\d+(?::\d+)?\])?$", match.group(1), re.M)
    if not found:
        continue
    wire, part = found.group(1), found.group(2) or ""
    if (wire, part) in seen:
        continue
    seen.add((wire, part))
    path = wire[len("\\u_clean."):]
    twin = "\\u_mutant." + path
    if any(pattern.search(path) for pattern in excepted):
        skipped.append(path + part)
        continue
    if twin not in widths or widths[twin] != widths[wire]:
        skipped.append(path + part + " (no twin)")
        continue
    if part:
        bounds = [int(bound) for bound in part.strip(" []").split(":")]
        width = bounds[0] - bounds[-1] + 1
    else:
        width = widths[wire]
    pairs.append((wire + part, twin + part, width))

if not pairs:
    raise SystemExit("lemmas: no register pairs found")

cells = []
equal_bits = []
for index, (clean, mutant, width) in enumerate(pairs):
    cells.append("  wire $lemma_equal_%d\n  cell $eq $lemma_eq_%d\n"
                 "    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                 "    parameter \\A_WIDTH %d\n    parameter \\B_WIDTH %d\n    parameter \\Y_WIDTH 1\n"
                 "    connect \\A %s\n    connect \\B %s\n    connect \\Y $lemma_equal_%d\n  end\n"
                 % (index, index, width, width, clean, mutant, index))
    equal_bits.append("$lemma_equal_%d" % index)
cells.append("  wire $lemma_all\n  cell $reduce_and $lemma_and\n    parameter \\A_SIGNED 0\n"
             "    parameter \\A_WIDTH %d\n    parameter \\Y_WIDTH 1\n    connect \\A { %s }\n"
             "    connect \\Y $lemma_all\n  end\n"
             % (len(equal_bits), " ".join(reversed(equal_bits))))
cells.append("  cell $assert $lemma_registers_equal\n    connect \\A $lemma_all\n"
             "    connect \\EN \\started\n  end\n")

body_end = None
for match in re.finditer(r"^module (\S+)\n.*?^end\n", text, re.S | re.M):
    if "\\started" in match.group(0) and "attribute \\blackbox" not in match.group(0):
        body_end = match.end() - len("end\n")
if body_end is None:
    raise SystemExit("lemmas: no harness module with a started register")
open(output, "w").write(text[:body_end] + "".join(cells) + text[body_end:])
print("lemmas: %d register pairs asserted equal, %d excepted or without a twin" % (len(pairs), len(skipped)))
for path in skipped:
    print("lemmas: not asserted %s" % path)
