import re
import sys

OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
CHAINS = 8


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    loads = {}
    drivers = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    assign = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
    for statement in text.split(";"):
        match = assign.match(statement)
        if match:
            target, source = plain(match.group(1)), plain(match.group(2))
            name = "assign " + target
            cells[name] = ("assign", {"A": source, "X": target})
            loads.setdefault(source, []).append((name, "A"))
            drivers.setdefault(target, []).append((name, "X"))
            continue
        match = instance.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name = match.group(1), plain(match.group(2))
        pins = {}
        for pin_name, net in pin.findall(match.group(3)):
            net = plain(net)
            if not net:
                continue
            pins[pin_name] = net
            if pin_name in OUTPUT_PINS:
                drivers.setdefault(net, []).append((name, pin_name))
            else:
                loads.setdefault(net, []).append((name, pin_name))
        cells[name] = (cell, pins)
    return cells, loads, drivers


def reach(net, cells, loads):
    """Scan inputs and output ports reached from a net through buffers and delay cells."""
    scan_inputs = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d\]", net):
            ports.append(net)
        for name, pin_name in loads.get(net, []):
            cell, pins = cells[name]
            if pin_name == "SCD":
                scan_inputs.append(name)
            elif pin_name == "A" and (cell == "assign" or PASS_CELLS.match(cell)):
                pending.append(pins["X"])
    return scan_inputs, ports


def trace(cells, loads, drivers):
    chains = []
    errors = []
    member = {}
    for index in range(CHAINS):
        order = []
        port = "scan_out[%d]" % index
        scan_inputs, ports = reach("scan_in[%d]" % index, cells, loads)
        while True:
            if ports or len(scan_inputs) != 1:
                break
            flop = scan_inputs[0]
            if flop in member:
                errors.append("chain %d: %s is already in chain %d at position %d"
                              % (index, flop, member[flop][0], member[flop][1]))
                break
            member[flop] = (index, len(order) + 1)
            order.append(flop)
            scan_inputs, ports = reach(cells[flop][1]["Q"], cells, loads)
        if scan_inputs and ports:
            errors.append("chain %d: after %d flops the path reaches both %s and %s"
                          % (index, len(order), scan_inputs, ports))
        elif len(scan_inputs) > 1:
            errors.append("chain %d: after %d flops the path forks to %s"
                          % (index, len(order), scan_inputs))
        elif ports != [port]:
            errors.append("chain %d: after %d flops the path ends at %s, not %s"
                          % (index, len(order), ports or "no scan input or port", port))
        if len(drivers.get(port, [])) != 1:
            errors.append("chain %d: %s has %d drivers %s"
                          % (index, port, len(drivers.get(port, [])), drivers.get(port, [])))
        chains.append(order)
    flops = [name for name, (cell, pins) in cells.items() if SCAN_FLOP.match(cell)]
    outside = sorted(flop for flop in flops if flop not in member)
    if outside:
        errors.append("%d scan flops are in no chain (%s ...)" % (len(outside), ", ".join(outside[:3])))
    return chains, errors, len(flops)


def read_record(path):
    chains = [[] for index in range(CHAINS)]
    for line in open(path):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
            raise SystemExit("scan trace: unparsed record line: %r" % line)
        chains[int(fields[0])].append(plain(fields[1]))
    return chains


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: trace_chains.py NETLIST RECORD LENGTHS_OUT")
    netlist, record_path, lengths_path = sys.argv[1:]
    cells, loads, drivers = read_netlist(netlist)
    chains, errors, flop_count = trace(cells, loads, drivers)
    record = read_record(record_path)

    # record against trace
    for index in range(CHAINS):
        if record[index] != chains[index]:
            position = next((number for number, (left, right)
                             in enumerate(zip(record[index], chains[index])) if left != right),
                            min(len(record[index]), len(chains[index])))
            errors.append("chain %d: record has %d flops, netlist trace %d, first difference at position %d"
                          % (index, len(record[index]), len(chains[index]), position + 1))

    with open(lengths_path, "w") as lengths:
        for index in range(CHAINS):
            lengths.write("+length%d=%d\n" % (index, len(record[index])))
    for index in range(CHAINS):
        failed = any(error.startswith("chain %d:" % index) for error in errors)
        print("trace chain %d: record %d, netlist %d, %s"
              % (index, len(record[index]), len(chains[index]), "FAIL" if failed else "PASS"))
    print("trace: %d scan flops in the netlist, %d in the record"
          % (flop_count, sum(len(chain) for chain in record)))
    for error in sorted(errors):
        print("trace error: " + error)
    print("TRACE " + ("FAIL" if errors else "PASS"))
    sys.exit(1 if errors else 0)


main()
