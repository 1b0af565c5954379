import re
import sys

trace = sys.argv[1]
names = {}
scope = []
values = {}
with open(trace) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0][0] in "01xz" and len(words) == 1:
            values[words[0][1:]] = words[0][0]
        elif words[0][0] == "b":
            values[words[1]] = words[0][1:]

final = values
by_name = {}
for code, full_names in names.items():
    for name in full_names:
        by_name[name] = final.get(code)

differences = []
for name, value in by_name.items():
    match = re.match(r"u_clean\.(.*)$", name)
    if not match:
        continue
    twin = by_name.get("u_mutant." + match.group(1))
    if twin is not None and value is not None and int(value, 2) != int(twin, 2):
        differences.append(match.group(1))
step = next((final.get(code) for code, full in names.items() if "smt_step" in full), None)
print("differ at step %s: %s" % (int(step, 2) if step else "?", " ".join(sorted(differences)[:40]) or "none"))
