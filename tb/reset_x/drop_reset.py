import re
import sys

netlist, output, port = sys.argv[1:]
text = open(netlist).read()

instance_pattern = re.compile(r"\n (sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
pin_pattern = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)")

# driver of every net
drivers = {}
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, pins = match.groups()
    connections = {pin: net.strip() for pin, net in pin_pattern.findall(pins)}
    instances[name] = (cell, match.start(3), match.end(3), connections)
    for pin in ("X", "Y", "Q"):
        if pin in connections:
            drivers[connections[pin]] = name

# back from the port through buffers to the flip-flop
net = port
for step in range(8):
    name = drivers.get(net)
    if name is None:
        raise SystemExit("drop_reset: no driver of %s" % net)
    cell, start, end, connections = instances[name]
    if cell.startswith("sg13g2_buf_"):
        net = connections["A"]
        continue
    break
else:
    raise SystemExit("drop_reset: more than 8 buffers before %s" % port)

if "RESET_B" not in connections:
    raise SystemExit("drop_reset: %s drives %s and has no reset (%s)" % (name, port, cell))

# the reset pin is tied inactive, as synthesis does for a register without reset
pins = text[start:end]
cut = re.sub(r"\.RESET_B\((\\\S+ |[^()\s]+)\s*\)", ".RESET_B(1'b1)", pins, count=1)
open(output, "w").write(text[:start] + cut + text[end:])
print("drop_reset: %s (%s), which drives %s, loses its reset" % (name.replace("\\", ""), cell, port))
