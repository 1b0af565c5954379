import re
import sys

# One assertion that every register equals its twin in the mutant copy, except those named by
# the patterns. It only adds to the property, so a proof with it holds without it, and it
# leaves PDR to find why the excepted registers are never read while they differ.

source, output = sys.argv[1], sys.argv[2]
excepted = []
guards = []
implications = []
for argument in sys.argv[3:]:
    kind, _, rest = argument.partition(":")
    if kind == "when":
        signal, pattern = rest.split(":", 1)
        guards.append(("\\u_clean." + signal, re.compile(pattern)))
    elif kind == "implies":
        first, second = rest.split(":")
        implications.append(("\\u_clean." + first, "\\u_clean." + second))
    else:
        excepted.append(re.compile(argument))
text = open(source).read()

widths = {}
for match in re.finditer(r"^  wire (?:width (\d+) )?(?:\w+ \d+ )*(\\\S+)$", text, re.M):
    widths[match.group(2)] = int(match.group(1) or 1)

pairs = []
guarded = []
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
    if twin not in widths or widths[twin] != widths[wire]:
        skipped.append(path + part + " (no twin)")
        continue
    if part:
        bounds = [int(bound) for bound in part.strip(" []").split(":")]
        width = bounds[0] - bounds[-1] + 1
    else:
        width = widths[wire]
    if any(pattern.search(path) for pattern in excepted):
        skipped.append(path + part)
        for signal, pattern in guards:
            if pattern.search(path):
                guarded.append((signal, wire + part, twin + part, width))
        continue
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

# "when:SIGNAL:PATTERN" asserts the excepted registers of PATTERN equal while the clean copy's
# SIGNAL is high, and "implies:FIRST:SECOND" asserts FIRST implies SECOND in the clean copy
for index, (signal, clean, mutant, width) in enumerate(guarded):
    cells.append("  wire $guarded_equal_%d\n  cell $eq $guarded_eq_%d\n"
                 "    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                 "    parameter \\A_WIDTH %d\n    parameter \\B_WIDTH %d\n    parameter \\Y_WIDTH 1\n"
                 "    connect \\A %s\n    connect \\B %s\n    connect \\Y $guarded_equal_%d\n  end\n"
                 "  wire $guarded_enable_%d\n  cell $and $guarded_and_%d\n"
                 "    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                 "    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                 "    connect \\A \\started\n    connect \\B %s\n    connect \\Y $guarded_enable_%d\n  end\n"
                 "  cell $assert $lemma_guarded_%d\n    connect \\A $guarded_equal_%d\n"
                 "    connect \\EN $guarded_enable_%d\n  end\n"
                 % (index, index, width, width, clean, mutant, index, index, index, signal, index,
                    index, index, index))
for index, (first, second) in enumerate(implications):
    cells.append("  wire $not_first_%d\n  cell $not $implied_not_%d\n"
                 "    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                 "    connect \\A %s\n    connect \\Y $not_first_%d\n  end\n"
                 "  wire $implied_%d\n  cell $or $implied_or_%d\n"
                 "    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                 "    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                 "    connect \\A $not_first_%d\n    connect \\B %s\n    connect \\Y $implied_%d\n  end\n"
                 "  cell $assert $lemma_implied_%d\n    connect \\A $implied_%d\n"
                 "    connect \\EN \\started\n  end\n"
                 % (index, index, first, index, index, index, index, second, index, index, index))

body_end = None
for match in re.finditer(r"^module (\S+)\n.*?^end\n", text, re.S | re.M):
    if "\\started" in match.group(0) and "attribute \\blackbox" not in match.group(0):
        body_end = match.end() - len("end\n")
if body_end is None:
    raise SystemExit("lemmas: no harness module with a started register")
open(output, "w").write(text[:body_end] + "".join(cells) + text[body_end:])
print("lemmas: %d register pairs asserted equal, %d excepted or without a twin, %d equal under a guard, "
      "%d implications" % (len(pairs), len(skipped), len(guarded), len(implications)))
for path in skipped:
    print("lemmas: not asserted %s" % path)
