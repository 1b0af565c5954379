"""Per-layer wire RC fitted to sign-off's extraction, and the flow's estimates set against it."""

import argparse
import sys

import numpy

METALS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
SCALES = {"slow": 1.12, "fast": 0.88}
UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total, ground and coupling capacitance (fF) and summed resistance (ohm) of each net."""
    nets = {}
    names = {}
    c_unit = r_unit = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = words[1]
                name = plain(names.get(name, name))
                current = nets[name] = [float(words[2]) * c_unit, 0.0, 0.0, 0.0, 0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*PORTS") or line.startswith("*D_PNET"):
                section = None
            elif section == "map":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    current[1] += float(words[2]) * c_unit
                elif len(words) == 4:
                    current[2] += float(words[3]) * c_unit
                elif words:
                    sys.exit(f"rc_fit: unparsed line in {path}: {line.strip()}")
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    current[3] += float(words[3]) * r_unit
                    current[4] += 1
                elif words:
                    sys.exit(f"rc_fit: unparsed line in {path}: {line.strip()}")
    if c_unit is None or r_unit is None or not nets:
        sys.exit(f"rc_fit: {path} has no units or no nets")
    return nets


def read_table(path):
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    header = lines[0].split()
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        rows[plain(words[0])] = dict(zip(header[1:], words[1:]))
    return header, rows


def read_global_routes(path):
    """Global route length of each net (um), from report_wire_length -global_route."""
    lengths = {}
    with open(path) as table:
        next(table)
        for line in table:
            words = line.split()
            if len(words) >= 3 and words[0] == "grt:":
                lengths[plain(words[1])] = float(words[2])
    if not lengths:
        sys.exit(f"rc_fit: no global routes in {path}")
    return lengths


def spread(values):
    values = numpy.asarray(values)
    points = numpy.percentile(values, [1, 5, 50, 95, 99])
    return "median {:.3f}  p5 {:.3f}  p95 {:.3f}  p1 {:.3f}  p99 {:.3f}".format(
        points[2], points[1], points[3], points[0], points[4])


def fit(columns, target, weights):
    solution, *_ = numpy.linalg.lstsq(columns * weights[:, None], target * weights, rcond=None)
    return solution


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True)
    parser.add_argument("--slow", required=True, help="sign-off SPEF, slow corner")
    parser.add_argument("--fast", required=True, help="sign-off SPEF, fast corner")
    parser.add_argument("--estimate", action="append", default=[],
                        help="LABEL:SLOW_SPEF:FAST_SPEF of the flow's estimate")
    parser.add_argument("--global-routes", help="report_wire_length table of the global routes")
    parser.add_argument("--values", help="write the fitted values as Tcl")
    parser.add_argument("--run", default="", help="run named in the values' first line")
    arguments = parser.parse_args()

    _, wires = read_table(arguments.wires)
    corners = {"slow": read_spef(arguments.slow), "fast": read_spef(arguments.fast)}

    names = [name for name, row in wires.items()
             if row["type"] == "signal" and name in corners["slow"] and name in corners["fast"]]
    missing = sum(1 for row in wires.values() if row["type"] == "signal") - len(names)
    if missing:
        sys.exit(f"rc_fit: {missing} routed signal nets have no extracted parasitics")
    for layer in ["Metal1", "TopMetal1"]:
        if any(float(wires[name][layer]) > 0 for name in names):
            sys.exit(f"rc_fit: signal wires on {layer}, which the fit has no term for")
    length = numpy.array([[float(wires[name][layer]) for layer in METALS] for name in names])
    vias = numpy.array([[float(wires[name][cut]) for cut in CUTS] for name in names])
    total = length.sum(axis=1)
    keep = total > 1.0
    names = [name for name, kept in zip(names, keep) if kept]
    length, vias, total = length[keep], vias[keep], total[keep]
    # the scatter of a net's extracted RC grows with its length, so rows are weighted by 1/sqrt(length)
    weights = 1.0 / numpy.sqrt(total)
    print(f"signal nets: {len(names)} with more than 1 um of wire, {total.sum():.0f} um, "
          f"{vias.sum():.0f} vias")
    for index, layer in enumerate(METALS):
        print(f"  {layer}: {length[:, index].sum():10.0f} um")
    for index, cut in enumerate(CUTS):
        print(f"  {cut}: {vias[:, index].sum():10.0f} vias")

    fitted = {}
    for corner, nets in corners.items():
        capacitance = numpy.array([nets[name][0] for name in names])
        coupling = numpy.array([nets[name][2] for name in names])
        resistance = numpy.array([nets[name][3] for name in names])
        c_wire = fit(length, capacitance, weights)
        c_both = fit(numpy.hstack([length, vias]), capacitance, weights)
        r_both = fit(numpy.hstack([length, vias]), resistance, weights)
        r_wire = fit(length, resistance, weights)
        fitted[corner] = (c_wire, r_both)

        print(f"\n{corner} corner: {capacitance.sum() / 1e3:.1f} pF on these nets, "
              f"{100 * coupling.sum() / capacitance.sum():.1f}% of it coupling")
        print("  layer      c fF/um  (with vias)   r ohm/um  (wires only)")
        for index, layer in enumerate(METALS):
            print(f"  {layer:8s} {c_wire[index]:9.4f}  {c_both[index]:9.4f}    {r_both[index]:9.4f}  "
                  f"{r_wire[index]:9.4f}")
        for index, cut in enumerate(CUTS):
            print(f"  {cut:8s} {'':9s}  {c_both[4 + index]:9.4f} fF {r_both[4 + index]:9.3f} ohm")
        print("  fit / extraction, capacitance: " + spread(length @ c_wire / capacitance))
        print("  fit / extraction, resistance:  " + spread(
            numpy.hstack([length, vias]) @ r_both / resistance))
        print("  fit / extraction, resistance without vias: " + spread(length @ r_wire / resistance))

    # clock nets, with and without the tree's non-default rule, against the signal fit
    c_signal, r_signal = fitted["slow"]
    print("\nclock nets at the slow corner      nets   wire um  C over signal fit  R over signal fit  fF/um  ohm/um")
    clock_c = clock_r = clock_long = 0.0
    clock_length_sum = 0.0
    for title, chosen_rule in [("default rule", lambda rule: rule == "default"),
                               ("non-default rule", lambda rule: rule != "default")]:
        clock_names = [name for name, row in wires.items() if row["type"] == "clock" and chosen_rule(row["rule"])
                       and name in corners["slow"] and sum(float(row[layer]) for layer in METALS) > 1.0]
        if not clock_names:
            continue
        clock_length = numpy.array([[float(wires[name][layer]) for layer in METALS] for name in clock_names])
        clock_vias = numpy.array([[float(wires[name][cut]) for cut in CUTS] for name in clock_names])
        capacitance = numpy.array([corners["slow"][name][0] for name in clock_names])
        resistance = numpy.array([corners["slow"][name][3] for name in clock_names])
        clock_total = clock_length.sum()
        print(f"  {title:30s} {len(clock_names):6d} {clock_total:9.0f}  "
              f"{capacitance.sum() / (clock_length @ c_signal).sum():17.3f}  "
              f"{resistance.sum() / (numpy.hstack([clock_length, clock_vias]) @ r_signal).sum():17.3f}  "
              f"{capacitance.sum() / clock_total:5.3f}  {resistance.sum() / clock_total:6.3f}")
        clock_c += capacitance.sum()
        clock_length_sum += clock_total
        long_nets = clock_length.sum(axis=1) >= 100.0
        clock_r += resistance[long_nets].sum()
        clock_long += clock_length[long_nets].sum()
    clock_rc = (clock_c / clock_length_sum, clock_r / clock_long)

    if arguments.values:
        write_values(arguments.values, arguments.run, fitted, length, vias, total, clock_rc)

    routes = read_global_routes(arguments.global_routes) if arguments.global_routes else {}
    slow = corners["slow"]
    for estimate in arguments.estimate:
        label, slow_path, fast_path = estimate.split(":")
        estimated = {"slow": read_spef(slow_path), "fast": read_spef(fast_path)}
        common = [name for name in names if name in estimated["slow"] and name in estimated["fast"]]
        print(f"\nestimate {label} against the extraction, {len(common)} nets")
        for corner in ["slow", "fast"]:
            c_ratio = numpy.array([estimated[corner][name][0] / corners[corner][name][0] for name in common])
            r_ratio = numpy.array([estimated[corner][name][3] / corners[corner][name][3] for name in common])
            c_sum = sum(estimated[corner][name][0] for name in common) / sum(corners[corner][name][0] for name in common)
            print(f"  {corner} capacitance: total {c_sum:.3f}  per net " + spread(c_ratio))
            print(f"  {corner} resistance:  per net " + spread(r_ratio))
        describe_lengths(common, estimated["slow"], slow, wires)
        describe_tails(label, common, estimated["slow"], slow, wires, routes)


def describe_lengths(common, estimated, extracted, wires):
    """Estimate over extraction at the slow corner, by the net's routed length."""
    routed = numpy.array([sum(float(wires[name][layer]) for layer in METALS) for name in common])
    c_estimated = numpy.array([estimated[name][0] for name in common])
    c_extracted = numpy.array([extracted[name][0] for name in common])
    r_estimated = numpy.array([estimated[name][3] for name in common])
    r_extracted = numpy.array([extracted[name][3] for name in common])
    print("    routed um      nets   C sum  C median  R sum  R median")
    for low, high in [(0, 10), (10, 30), (30, 100), (100, 300), (300, 1e9)]:
        chosen = (routed >= low) & (routed < high)
        if not chosen.any():
            continue
        title = f"{low:.0f}-{high:.0f}" if high < 1e9 else f"{low:.0f}+"
        print(f"    {title:10s} {chosen.sum():8d}  {c_estimated[chosen].sum() / c_extracted[chosen].sum():6.3f}  "
              f"{numpy.median(c_estimated[chosen] / c_extracted[chosen]):8.3f}  "
              f"{r_estimated[chosen].sum() / r_extracted[chosen].sum():5.3f}  "
              f"{numpy.median(r_estimated[chosen] / r_extracted[chosen]):8.3f}")


def describe_tails(label, common, estimated, extracted, wires, routes):
    """What the nets at either end of the capacitance ratio have in common."""
    ratio = numpy.array([estimated[name][0] / extracted[name][0] for name in common])
    low, high = numpy.percentile(ratio, [5, 95])
    groups = {"all nets": ratio > -1, "under p5": ratio < low, "over p95": ratio > high}
    print(f"  slow capacitance tails of {label}:")
    print("    group          nets  routed um  detour  vias/100um  coupling  pins  extracted fF")
    for title, chosen in groups.items():
        picked = [name for name, kept in zip(common, chosen) if kept]
        routed = numpy.array([sum(float(wires[name][layer]) for layer in METALS) for name in picked])
        via_count = numpy.array([sum(float(wires[name][cut]) for cut in CUTS) for name in picked])
        coupling = numpy.array([extracted[name][2] / extracted[name][0] for name in picked])
        pins = numpy.array([float(wires[name]["pins"]) for name in picked])
        capacitance = numpy.array([extracted[name][0] for name in picked])
        if routes:
            detour = numpy.median([routed_length / routes[name] for name, routed_length in zip(picked, routed)
                                   if routes.get(name, 0) > 0])
            detour = f"{detour:6.2f}"
        else:
            detour = "     -"
        print(f"    {title:12s} {len(picked):6d} {numpy.median(routed):10.1f}  {detour}  "
              f"{numpy.median(100 * via_count / routed):10.2f}  {numpy.median(coupling):8.2f}  "
              f"{numpy.median(pins):4.0f}  {numpy.median(capacitance):12.2f}")


def write_values(path, run, fitted, length, vias, total, clock_rc):
    """Nominal per-um values for flow/parasitics.tcl, in kohm and pF: the slow corner's fit over
    sign-off's capacitance scale there, which the fast corner's fit must repeat."""
    c_slow, r_slow = fitted["slow"]
    c_fast, r_fast = fitted["fast"]
    scale = c_slow.sum() / c_fast.sum()
    if abs(scale - SCALES["slow"] / SCALES["fast"]) > 1e-3 or numpy.abs(r_slow - r_fast).max() > 1e-6:
        sys.exit(f"rc_fit: the corners differ by more than sign-off's capacitance scale ({scale:.4f})")
    nominal = c_slow / SCALES["slow"]
    long_nets = total >= 100.0
    signal_c = (length @ nominal).sum() / total.sum()
    signal_r = (length[long_nets] @ r_slow[:4] + vias[long_nets] @ r_slow[4:]).sum() / total[long_nets].sum()
    with open(path, "w") as values:
        values.write(f"# generated by scripts/rc_fit.py from {run}\n")
        values.write("set wire_layers {\n")
        for index, layer in enumerate(METALS):
            values.write(f"  {layer} {r_slow[index] / 1e3:.2e} {nominal[index] / 1e3:.3e}\n")
        values.write("}\n")
        values.write(f"set via_resistance {numpy.mean(r_slow[4:]) / 1e3:.2e}\n")
        values.write(f"set signal_wire {{{signal_r / 1e3:.2e} {signal_c / 1e3:.3e}}}\n")
        values.write(f"set clock_wire {{{clock_rc[1] / 1e3:.2e} {clock_rc[0] / SCALES['slow'] / 1e3:.3e}}}\n")


if __name__ == "__main__":
    main()
