#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py  Standard-cell power by part of the design
# =============================================================================
"""Sorts the per-cell power that power_breakdown.tcl wrote into parts.

Usage: power_breakdown.py NETLIST CELLS_JSON REGISTERS_CLOCK_JSON

Parts:
  clock tree      buffers and inverters reached from a clock port through
                  buffers, inverters and clock gates; those with a free
                  output are dummy loads
  clock gates     ICG cells
  register clock  internal power of the registers with only the clock pin
                  toggling
  register data   the rest of the registers' power: data, scan and output
  hold buffers    cells named hold* by hold repair
  repair buffers  buffers and inverters that repair named (place*, wire*,
                  load_slew*, input*, output*, rebuffer*, split*, max_length*)
  logic           every other cell
Registers are split by unit, the first component of their name ('top' for
the top module's own). Hold buffers, repair buffers and logic are split by
the unit of the registers or macros that their outputs reach first.
Leakage is also given by threshold voltage.
"""

import collections
import json
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
REPAIR_NAME = re.compile(r'(place|wire|load_slew|input|output|rebuffer|split|max_length)\d')


def fail(reason):
    print(f'FAIL power_breakdown {reason}')
    sys.exit(1)


def read_netlist(path):
    """Instances of the netlist's one module: name -> (master, {pin: net})."""
    text = open(path).read()
    body = re.search(r'^module\s+\w+\s*\((.*?)^endmodule', text, re.M | re.S)
    if not body:
        fail(f'no module in {path}')
    instances = {}
    statement = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.M | re.S)
    for master, name, pins in statement.findall(body.group(1)):
        if master in ('input', 'output', 'wire', 'inout', 'assign'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins):
            connections[pin] = net.strip().lstrip('\\').strip()
        instances[name.lstrip('\\')] = (master, connections)
    if not instances:
        fail(f'no instance read from {path}')
    return instances


def read_power(path):
    """Per-cell power of a report_power -format json file."""
    text = open(path).read()
    start = text.find('[')
    if start < 0:
        fail(f'no JSON list in {path}')
    try:
        entries = json.loads(text[start:].replace('\\', ''))
    except json.JSONDecodeError as error:
        fail(f'{path} does not parse: {error}')
    power = {}
    for entry in entries:
        if set(entry) != {'name', 'internal', 'switching', 'leakage', 'total'}:
            fail(f'unexpected fields in {path}: {sorted(entry)}')
        power[entry['name']] = entry
    if not power:
        fail(f'{path} lists no cell')
    return power


def main():
    if len(sys.argv) != 4:
        fail('usage: power_breakdown.py NETLIST CELLS_JSON REGISTERS_CLOCK_JSON')
    instances = read_netlist(sys.argv[1])
    power = read_power(sys.argv[2])
    clock_only = read_power(sys.argv[3])

    missing = [name for name in power if name not in instances]
    if missing:
        fail(f'{len(missing)} cells of the power report not in the netlist, first {missing[0]}')

    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith('rd_out'):
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def is_register(name):
        return instances[name][0].startswith('SDFH')

    def is_macro(name):
        return instances[name][0].startswith('fake')

    def is_buffer(name):
        return instances[name][0].startswith(('BUF', 'INV', 'CKINV'))

    def outputs(name):
        return [net for pin, net in instances[name][1].items() if net and (pin in OUTPUT_PINS or pin.startswith('rd_out'))]

    # Clock trees from their ports
    tree = {}
    for port in ('clk', 'axi_clk'):
        if port not in loads:
            fail(f'clock port {port} drives nothing in the netlist')
        queue = [port]
        while queue:
            net = queue.pop()
            for name, pin in loads[net]:
                master = instances[name][0]
                if name in tree:
                    continue
                if master.startswith('ICG') and pin == 'CLK':
                    tree[name] = 'clock gates'
                elif is_buffer(name):
                    nets = outputs(name)
                    tree[name] = 'clock tree buffers' if any(loads.get(n) for n in nets) else 'clock dummy loads'
                else:
                    continue
                queue.extend(outputs(name))

    # Unit of a cell: that of the registers or macros its outputs reach first
    def unit_of(register):
        return re.split(r'[.\[]', register)[0] if '.' in register else 'top'

    unit = {}

    def reach(name):
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        while frontier and not found:
            following = []
            for cell in frontier:
                for net in outputs(cell):
                    for load, _ in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if is_register(load) or is_macro(load):
                            found[unit_of(load)] += 1
                        elif load in unit:
                            found[unit[load]] += 1
                        else:
                            following.append(load)
            frontier = following
        return found.most_common(1)[0][0] if found else 'output ports'

    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leakage_by_vt = collections.defaultdict(lambda: [0, 0.0])
    totals = [0.0, 0.0, 0.0]
    for name, entry in power.items():
        master = instances[name][0]
        if is_macro(name):
            continue
        totals[0] += entry['internal']
        totals[1] += entry['switching']
        totals[2] += entry['leakage']
        vt = master.rsplit('_', 1)[-1]
        leakage_by_vt[vt][0] += 1
        leakage_by_vt[vt][1] += entry['leakage']
        if name in tree:
            key = (tree[name], '')
        elif master.startswith('ICG'):
            key = ('clock gates', '')
        elif is_register(name):
            if name not in clock_only:
                fail(f'register {name} missing from the clock-only report')
            clock = clock_only[name]['internal']
            part = parts[('register clock', unit_of(name))]
            part[0] += 1
            part[1] += clock
            part[3] += entry['leakage']
            part = parts[('register data', unit_of(name))]
            part[1] += entry['internal'] - clock
            part[2] += entry['switching']
            continue
        else:
            if name.startswith('hold'):
                kind = 'hold buffers'
            elif is_buffer(name) and REPAIR_NAME.match(name):
                kind = 'repair buffers'
            elif master.startswith('TIE'):
                kind = 'tie cells'
            else:
                kind = 'logic'
            if name not in unit:
                unit[name] = reach(name)
            key = (kind, unit[name] if kind != 'tie cells' else '')
        part = parts[key]
        part[0] += 1
        part[1] += entry['internal']
        part[2] += entry['switching']
        part[3] += entry['leakage']

    total = sum(totals)
    print('Standard-cell power by part (mW; register leakage is counted with the clock part)')
    print()
    header = f'{"part":22s} {"unit":14s} {"cells":>6s} {"internal":>9s} {"switching":>9s} {"leakage":>8s} {"total":>8s} {"share":>6s}'
    print(header)
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    order = ['clock tree buffers', 'clock dummy loads', 'clock gates', 'register clock', 'register data',
             'logic', 'repair buffers', 'hold buffers', 'tie cells']
    for kind in order:
        rows = sorted(((u, p) for (k, u), p in parts.items() if k == kind), key=lambda row: -sum(row[1][1:]))
        for unit_name, part in rows:
            value = sum(part[1:])
            print(f'{kind:22s} {unit_name:14s} {part[0]:6d} {part[1]*1e3:9.3f} {part[2]*1e3:9.3f} {part[3]*1e3:8.4f} '
                  f'{value*1e3:8.3f} {100*value/total:5.1f}%')
            for index in range(4):
                by_kind[kind][index] += part[index]
    unknown = [kind for kind, _ in parts if kind not in order]
    if unknown:
        fail(f'part {unknown[0]} not in the table')
    print()
    print(f'{"part":22s} {"cells":>6s} {"internal":>9s} {"switching":>9s} {"leakage":>8s} {"total":>8s} {"share":>6s}')
    for kind in order:
        part = by_kind[kind]
        value = sum(part[1:])
        print(f'{kind:22s} {part[0]:6d} {part[1]*1e3:9.3f} {part[2]*1e3:9.3f} {part[3]*1e3:8.4f} {value*1e3:8.3f} '
              f'{100*value/total:5.1f}%')
    print(f'{"standard cells":22s} {len(power) - sum(1 for n in power if is_macro(n)):6d} {totals[0]*1e3:9.3f} '
          f'{totals[1]*1e3:9.3f} {totals[2]*1e3:8.4f} {total*1e3:8.3f} 100.0%')
    print()
    print('Leakage by threshold voltage (mW)')
    for vt, (count, value) in sorted(leakage_by_vt.items()):
        print(f'{vt:6s} {count:6d} {value*1e3:8.4f}')
    check = sum(sum(part[1:]) for part in parts.values())
    if abs(check - total) > 1e-9:
        fail(f'parts sum to {check*1e3:.6f} mW, not {total*1e3:.6f}')


if __name__ == '__main__':
    main()
