#!/usr/bin/env python3
import re
import sys

GATE = 'sg13g2_slgcp_1'
CELL = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]\']+)\s*;', re.M)
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK'}
CLOCK_PINS = ('CLK', 'A_CLK')
USAGE = 'usage: check_clock_gates.py NETLIST [--bad]'


def read(path):
    text = open(path).read()
    ports = set()
    for names in re.findall(r'^\s*input\s+(?:\[[^]]*\]\s*)?([^;]+);', text, re.M):
        ports.update(name.strip() for name in names.split(','))
    cells = [(master, name, dict(PIN.findall(body))) for master, name, body in CELL.findall(text)
             if master not in ('module', 'input', 'output', 'wire', 'assign')]
    aliases = {left: right for left, right in ASSIGN.findall(text)}
    return ports, cells, aliases


# Every register and macro clock pin is traced back to a clock port through buffers,
# inverters and clock gates. More than one gate on that path, a gate clocked from another
# gate, or any other cell on it fails.
def check(ports, cells, aliases):
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = index

    def trace(net):
        """clock gates on the path from a clock port to net, or None with a reason"""
        gates = []
        seen = set()
        while True:
            while net in aliases and net not in driver:
                net = aliases[net]
            if net in ports:
                return gates, None
            if net in seen or net not in driver:
                return gates, 'no clock port behind net %s' % net
            seen.add(net)
            master, name, pins = cells[driver[net]]
            if master == GATE:
                gates.append(name)
                net = pins['CLK']
            elif master.startswith('sg13g2_buf') or master.startswith('sg13g2_inv'):
                net = pins['A']
            else:
                return gates, 'clock passes %s (%s)' % (name, master)

    gate_count = 0
    registers = 0
    deepest = 0
    failures = []
    for master, name, pins in cells:
        if master == GATE:
            gate_count += 1
            upstream, problem = trace(pins['CLK'])
            if upstream:
                failures.append('gate %s is clocked through gate %s' % (name, upstream[0]))
            continue
        clock_pins = [pin for pin in pins if pin in CLOCK_PINS]
        if not clock_pins:
            continue
        registers += 1
        gates, problem = trace(pins[clock_pins[0]])
        deepest = max(deepest, len(gates))
        if problem:
            failures.append('%s: %s' % (name, problem))
        elif len(gates) > 1:
            failures.append('%s: %d clock gates (%s)' % (name, len(gates), ', '.join(gates)))
    return gate_count, registers, deepest, failures


# --bad clocks one gate from the output of another, and the check must then fail
def plant(cells):
    gates = [pins for master, name, pins in cells if master == GATE]
    if len(gates) < 2:
        sys.exit('bad-input run: fewer than two clock gates to nest')
    gates[1]['CLK'] = gates[0]['GCLK']


def main():
    args = [arg for arg in sys.argv[1:] if arg != '--bad']
    if len(args) != 1:
        sys.exit(USAGE)
    bad = '--bad' in sys.argv
    ports, cells, aliases = read(args[0])
    if not cells:
        print('CLOCK_GATES FAIL: no cells read from %s' % args[0])
        return 1
    if bad:
        plant(cells)
    gate_count, registers, deepest, failures = check(ports, cells, aliases)
    print('clock gates: %d' % gate_count)
    print('clocked cells: %d, at most %d clock gate(s) on a clock path' % (registers, deepest))
    for line in failures[:20]:
        print('  ' + line)
    if len(failures) > 20:
        print('  ... and %d more' % (len(failures) - 20))
    status = 'FAIL' if failures or registers == 0 else 'PASS'
    print('CLOCK_GATES %s' % status)
    if bad:
        if status == 'FAIL':
            print('bad-input run: the check failed on the planted nested gate, as it should')
            return 0
        print('bad-input run: the check passed on the planted nested gate')
        return 1
    return 0 if status == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
