"""The kit's antenna rules on the final GDS, with a diode or driver counted only from the metal
that joins it (make antenna-strict; make bad-inputs plants faults for it).

Usage:
  antenna_strict.py --gds GDS --top CELL --out DIR [--def DEF --lef LEF ...] [--threads N]
                    [--expect-bad]

Sign-off's antenna check runs check_antennas, which sees a macro only through its LEF, and the
kit's antenna.drc counts a diode or driver on a net from the first layer on, even where only a
higher metal joins it ('signoff help closing', ihp-sg13g2). This check writes a copy of the
kit's deck into DIR at run time with three changes, the ones that help gives: a layer's area
counts for nothing once a diffusion of over 0.16 um2 (a diode or a driver) is joined at that
layer, and no net counts as protected by a diode that it joins later. It runs the copy in
KLayout on the GDS and reads every item of its report:
  - Ant.b (cumulative metal, limit 200): a ratio up to 220 stands and is listed (the help: "an
    antenna ratio up to 220, against the limit of 200, may stand"); one over 220 fails.
  - Ant.d (cumulative via, limit 20) and any other rule: every item fails. Nothing allows a
    via ratio over its limit.
A gate fails when any of its items fails.
  - an item that can't be read, a deck whose changes no longer apply, a KLayout run that ends
    without its report, or a report without its rules fails.
With a DEF and its LEFs, each gate is named by the instance whose outline holds it.
--expect-bad reads the planted faults of scripts/antenna_bad_gds.py: it passes only when the
cells bare and high fail on the metal rule, via fails on the via rule, and low is not reported.
"""
import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
# (pattern, replacement), each of which must apply exactly once to the kit's deck
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    (r"(?m)^ *script_dir = .*$", None),
]
LIMITS = {"b": 200.0, "d": 20.0}
# the highest ratio that stands, by rule: the cumulative metal ratio alone has an allowance
STANDING = {"b": 220.0}
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"antenna_strict: FAIL: {message}")
    sys.exit(1)


def write_deck(out_dir):
    with open(os.path.join(DECK_DIR, "antenna.drc")) as stream:
        deck = stream.read()
    for pattern, replacement in CHANGES:
        if replacement is None:
            replacement = f"script_dir = '{DECK_DIR}'"
        deck, count = re.subn(pattern, lambda _: replacement, deck)
        if count != 1:
            fail(f"the kit's antenna deck matched /{pattern}/ {count} times, not once: "
                 "the stricter copy can't be made")
    path = os.path.join(out_dir, "strict.drc")
    with open(path, "w") as stream:
        stream.write("# Written by scripts/antenna_strict.py from the kit's antenna.drc at run time.\n")
        stream.write(deck)
    return path


def run_deck(deck, gds, top, out_dir, threads):
    report = os.path.join(out_dir, "antenna.lyrdb")
    log = os.path.join(out_dir, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"KLayout ended with status {status} ({log})")
    with open(log) as stream:
        text = stream.read()
    if "Executing rule Ant.i" not in text:
        fail(f"KLayout's log does not reach the last rule, Ant.i ({log})")
    if not os.path.exists(report):
        fail(f"KLayout wrote no report ({report})")
    return report


def read_items(report):
    root = ET.parse(report).getroot()
    categories = {c.findtext("name") for c in root.iter("category")}
    for rule in ("Ant.b_Metal2", "Ant.d_Via1", "Ant.i"):
        if rule not in categories:
            fail(f"the report has no rule {rule}: the deck did not run whole")
    items = []
    for item in root.find("items").findall("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ")):
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                polygon = [(float(x), float(y)) for x, y in points]
            else:
                fail(f"an item of {category} has a value that can't be read: {text}")
        if polygon is None:
            fail(f"an item of {category} has no shape")
        rule = re.match(r"Ant\.([a-z])(?:_(\w+))?$", category)
        if not rule:
            fail(f"an item of an unknown rule: {category}")
        kind, layer = rule.groups()
        ratio = None
        if kind in LIMITS:
            sums = METAL_SUMS if kind == "b" else VIA_SUMS
            if layer not in sums or sums[layer] not in values:
                fail(f"an item of {category} has no cumulative ratio")
            ratio = values[sums[layer]]
        x = sum(p[0] for p in polygon) / len(polygon)
        y = sum(p[1] for p in polygon) / len(polygon)
        items.append((category, kind, layer, ratio, x, y))
    return items


def read_outlines(def_path, lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    outlines = []
    with open(def_path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        outlines.append((x0, y0, x0 + width, y0 + height, name, master))
    return outlines


def name_of(outlines, x, y):
    # the smallest outline that holds the point (a cell inside a macro's outline is none)
    best = None
    for x0, y0, x1, y1, name, master in outlines:
        if x0 <= x <= x1 and y0 <= y <= y1:
            area = (x1 - x0) * (y1 - y0)
            if best is None or area < best[0]:
                best = (area, name, master)
    return f"{best[1]} ({best[2]})" if best else "no instance"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--expect-bad", action="store_true")
    args = parser.parse_args()
    if not os.path.exists(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = write_deck(args.out)
    report = run_deck(deck, args.gds, args.top, args.out, args.threads)
    items = read_items(report)
    outlines = read_outlines(args.def_path, args.lef) if args.def_path else []

    # each gate, by its shape's centre: its worst failing item, or else its worst standing one
    gates = collections.OrderedDict()
    for category, kind, layer, ratio, x, y in items:
        key = (round(x, 3), round(y, 3))
        stands = kind in STANDING and ratio <= STANDING[kind]
        over = ratio / LIMITS[kind] if ratio is not None else float("inf")
        rank = (not stands, over)
        if key not in gates or rank > gates[key][0]:
            gates[key] = (rank, category, ratio)
    failing = [(key, (rank[1], category, ratio)) for key, (rank, category, ratio) in gates.items()
               if rank[0]]
    standing = [(key, (rank[1], category, ratio)) for key, (rank, category, ratio) in gates.items()
                if not rank[0]]
    print(f"antenna_strict: {len(items)} items on {len(gates)} gates in {report}")
    for label, group in (("that fail (a metal ratio over 220, or any other item)", failing),
                         ("with a metal ratio from 200 to 220 (stands)", standing)):
        if group:
            print(f"antenna_strict: {len(group)} gates {label}:")
            for (x, y), (over, category, ratio) in sorted(group, key=lambda g: -g[1][0]):
                figure = f"{ratio:.1f}" if ratio is not None else "-"
                where = name_of(outlines, x, y) if outlines else ""
                print(f"  {category:16s} {figure:>8s}  at ({x:.2f}, {y:.2f}) {where}")

    if args.expect_bad:
        # the cells of scripts/antenna_bad_gds.py: bare at y 0, low at 30, high at 60 and
        # via at 90 um; via must fail on the via rule
        rows = {}
        for (x, y), (over, category, ratio) in failing:
            rows.setdefault(round(y // 30), set()).add(category.split("_")[0])
        expected = {0: ("bare", "Ant.b"), 2: ("high", "Ant.b"), 3: ("via", "Ant.d")}
        missed = [name for row, (name, rule) in expected.items() if rule not in rows.get(row, ())]
        if missed or 1 in rows:
            print(f"BAD INPUT MISSED: antenna-strict (missed {missed}, "
                  f"low reported: {1 in rows})")
            sys.exit(1)
        print("BAD INPUT CAUGHT: antenna-strict (bare and high reported on the metal rule, "
              "via on the via rule, low not)")
        return
    if failing:
        fail(f"{len(failing)} gates fail the kit's antenna rules")
    print(f"antenna_strict: PASS ({len(standing)} gates with a metal ratio from 200 to 220)")


if __name__ == "__main__":
    main()
