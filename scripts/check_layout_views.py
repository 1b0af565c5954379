import os
import re
import sys

import klayout.db as kdb

TOP = "fec_decoder"
SUPPLY_LAYER = "TopMetal1"
SRAM_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/gds")


def instanced_cells(netlist):
    counts = {}
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*(\w+)\s+\S+\s*\($", line) or re.match(r"\s*(\w+)\s+\S+\s*\(\.", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def layers_apart(layout, name, kit):
    store = kdb.DeepShapeStore()
    infos = {str(kit.get_info(index)): kit.get_info(index) for index in kit.layer_indexes()}
    infos.update({str(layout.get_info(index)): layout.get_info(index) for index in layout.layer_indexes()})
    apart = []
    for key, info in sorted(infos.items()):
        regions = []
        for source in (layout, kit):
            index = source.find_layer(info)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(source.cell(name).begin_shapes_rec(index), store))
        if not (regions[0] ^ regions[1]).is_empty():
            apart.append(key)
    return apart


def top_ports(netlist):
    ports = set()
    with open(netlist) as source:
        text = source.read()
    body = text[text.index("module " + TOP):]
    body = body[:body.index("endmodule")]
    for _, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not width:
                ports.add(name)
                continue
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add("%s[%d]" % (name, bit))
    return ports


def check_gds(gds, netlist, failures):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(TOP)
    if top is None:
        failures.append("gds: no cell %s" % TOP)
        return None
    width = top.dbbox().width()
    height = top.dbbox().height()
    print("gds: %s %.2f x %.2f um, %d cells" % (TOP, width, height, layout.cells()))

    # the kit's SRAM layouts have empty cells of their own
    kit_empty = set()
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]

    counts = instanced_cells(netlist)
    macros = sorted(name for name in counts if os.path.exists(os.path.join(SRAM_GDS, name + ".gds")))
    if not macros:
        failures.append("gds: the netlist instantiates no SRAM of the kit")
    for name in macros:
        cell = layout.cell(name)
        if cell is None:
            failures.append("gds: no cell %s" % name)
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        reference = kdb.Layout()
        reference.read(os.path.join(SRAM_GDS, name + ".gds"))
        if reference.cell(name) is None:
            failures.append("gds: the kit's file for %s has no cell of that name" % name)
            continue
        kit_empty.update(cell.name for cell in reference.each_cell() if cell.is_empty())
        apart = layers_apart(layout, name, reference)
        status = "pass" if not apart and placed == counts[name] else "FAIL"
        print("gds: %-32s placed %d (netlist %d), geometry apart from the kit's on %d of %d layers: %s"
              % (name, placed, counts[name], len(apart), len(reference.layer_indexes()), status))
        if status != "pass":
            failures.append("gds: %s is not the kit's layout (layers %s), or not placed as in the netlist"
                            % (name, ", ".join(apart[:5])))
    empty = sorted(set(empty) - kit_empty)
    if empty:
        failures.append("gds: %d empty cells, such as %s" % (len(empty), ", ".join(empty[:5])))
    return width, height


def check_lef(lef, netlist, size, failures):
    with open(lef) as source:
        text = source.read()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % TOP, text, re.S)
    if not match:
        failures.append("lef: no macro %s with a size" % TOP)
        return
    lef_size = (float(match.group(1)), float(match.group(2)))
    print("lef: %s %.2f x %.2f um" % (TOP, *lef_size))
    if size and (abs(lef_size[0] - size[0]) > 0.005 or abs(lef_size[1] - size[1]) > 0.005):
        failures.append("lef: size %.2f x %.2f against the GDS's %.2f x %.2f" % (*lef_size, *size))

    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        layers = {}
        layer = None
        for line in body.splitlines():
            word = line.split()
            if word[:1] == ["LAYER"]:
                layer = word[1]
            elif word[:1] == ["RECT"] and layer:
                layers[layer] = layers.get(layer, 0) + 1
        use = re.search(r"USE (\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", layers)

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins:
            failures.append("lef: no pin %s" % net)
            continue
        straps = pins[net][1].get(SUPPLY_LAYER, 0)
        print("lef: %s, USE %s, %d shapes on %s" % (net, pins[net][0], straps, SUPPLY_LAYER))
        if pins[net][0] != use or straps == 0:
            failures.append("lef: %s is not a %s pin on %s" % (net, use.lower(), SUPPLY_LAYER))

    ports = top_ports(netlist)
    missing = sorted(ports - set(pins))
    if missing:
        failures.append("lef: %d ports without a pin, such as %s" % (len(missing), ", ".join(missing[:5])))
    signal_layers = {}
    for name, (use, layers) in pins.items():
        if use == "SIGNAL":
            for layer in layers:
                signal_layers[layer] = signal_layers.get(layer, 0) + 1
    signals = sum(1 for use, _ in pins.values() if use == "SIGNAL")
    print("lef: %d signal pins of %d ports, by layer %s" % (signals, len(ports), signal_layers))
    if "OBS" not in text:
        failures.append("lef: no blockages")


def check(gds, lef, netlist):
    failures = []
    for path in (gds, lef, netlist):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append("missing %s" % path)
    if not failures:
        size = check_gds(gds, netlist, failures)
        check_lef(lef, netlist, size, failures)
    for failure in failures:
        print("check_layout_views: FAIL %s" % failure)
    if not failures:
        print("check_layout_views: pass")
    return not failures


def plant_faults(gds, lef, netlist, work):
    os.makedirs(work, exist_ok=True)
    layout = kdb.Layout()
    layout.read(gds)
    counts = instanced_cells(netlist)
    macro = sorted(name for name in counts if os.path.exists(os.path.join(SRAM_GDS, name + ".gds")))[0]
    cell = layout.cell(macro)
    cell.clear_shapes()
    cell.clear_insts()
    bad_gds = os.path.join(work, "fec_decoder.gds")
    layout.write(bad_gds)
    with open(lef) as source:
        text = source.read()
    bad_lef = os.path.join(work, "fec_decoder.lef")
    with open(bad_lef, "w") as target:
        target.write(re.sub(r"^  PIN VDD\n.*?^  END VDD\n", "", text, flags=re.S | re.M))
    print("planted: %s emptied, VDD pin removed" % macro)
    return bad_gds, bad_lef


def main():
    arguments = sys.argv[1:]
    bad = arguments[:1] == ["--bad"]
    if bad:
        arguments = arguments[1:]
    views = arguments[0] if arguments else "build/flow/views"
    gds = os.path.join(views, "fec_decoder.gds")
    lef = os.path.join(views, "fec_decoder.lef")
    netlist = os.path.join(views, "fec_decoder.v")
    if not bad:
        sys.exit(0 if check(gds, lef, netlist) else 1)

    # A GDS with an emptied SRAM and a LEF without VDD must both fail.
    bad_gds, bad_lef = plant_faults(gds, lef, netlist, os.path.join(views, "bad"))
    caught = not check(bad_gds, lef, netlist) and not check(gds, bad_lef, netlist)
    print("BAD INPUT CAUGHT" if caught else "BAD INPUT MISSED")
    sys.exit(0 if caught else 1)


if __name__ == "__main__":
    main()
