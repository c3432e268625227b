#!/usr/bin/env python3
"""Netlist change of an ECO, from its synthesized patch logic."""

import argparse
import re
import sys

CELL = re.compile(r'^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
PORT = re.compile(r'^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);', re.M)
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN'}
INPUT_KINDS = {'port', 'qn', 'd', 'reset', 'old_port', 'clock'}
OUTPUT_KINDS = {'set_d', 'drive_port', 'replace_qn'}


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        parts = text[1:].split()
        return parts[0] + ''.join(parts[1:])
    return re.sub(r'\s+', '', text)


def read_netlist(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    module = text.index('module')
    header_end = text.index(');', module) + 2
    body = text[header_end:text.rindex('endmodule')]
    ports = {}
    for match in PORT.finditer(body):
        direction, high, low, names = match.groups()
        for name in names.split(','):
            name = name.strip()
            if high is None:
                ports[name] = (direction, None)
            else:
                ports[name] = (direction, (int(high), int(low)))
    if re.search(r'^\s*assign\b', body, re.M):
        raise SystemExit(f'eco_change: {path} holds an assign, which the change can not place')
    cells = []
    for match in CELL.finditer(body):
        master, name, pins = match.groups()
        if master in ('input', 'output', 'wire', 'module'):
            continue
        connections = {}
        for pin in PIN.finditer(pins):
            if pin.group(2):
                connections[pin.group(1)] = net_name(pin.group(2))
        cells.append((master, name.lstrip('\\'), connections))
    return ports, cells


def port_bits(ports, name):
    direction, width = ports[name]
    if width is None:
        return [(name, None)]
    high, low = width
    return [(f'{name}[{bit}]', bit) for bit in range(min(high, low), max(high, low) + 1)]


def register_names(path):
    names = {}
    for match in re.finditer(r'^\s*DFF\S*\s+\\?(\S+?)\$(\S*)\s*\(', open(path).read(), re.M):
        names[match.group(1)] = match.group(1) + '$' + match.group(2)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('patch', help='synthesized patch netlist')
    parser.add_argument('bindings', help='table of patch ports and the objects they bind to')
    parser.add_argument('synthesized', help='synthesized netlist of the patched design')
    parser.add_argument('--prefix', required=True, help='name prefix of new logic cells and nets')
    parser.add_argument('--output', required=True, help='change list to write')
    args = parser.parse_args()

    ports, cells = read_netlist(args.patch)
    design_registers = register_names(args.synthesized)

    # Read the bindings
    bindings = {}
    registers = {}
    for line in open(args.bindings):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f'eco_change: bad binding line: {line.rstrip()}')
        port, kind, target = fields
        if kind == 'register':
            registers[port] = target
            continue
        if port not in ports:
            raise SystemExit(f'eco_change: binding of {port}, which the patch does not have')
        if kind not in INPUT_KINDS | OUTPUT_KINDS:
            raise SystemExit(f'eco_change: unknown binding kind {kind}')
        direction = ports[port][0]
        if (kind in INPUT_KINDS) != (direction == 'input'):
            raise SystemExit(f'eco_change: {port} is an {direction} bound as {kind}')
        bindings[port] = (kind, target)
    unbound = sorted(set(ports) - set(bindings))
    if unbound:
        raise SystemExit(f'eco_change: patch ports without a binding: {" ".join(unbound)}')

    # Bind each port bit
    references = {}
    outputs = []
    for port, (kind, target) in sorted(bindings.items()):
        for bit_name, bit in port_bits(ports, port):
            if kind == 'clock':
                reference = f'clock {target}'
            elif bit is None:
                reference = f'{kind} {target}'
            else:
                reference = f'{kind} {target}[{bit}]'
            if kind in INPUT_KINDS:
                references[bit_name] = reference
            else:
                outputs.append((bit_name, reference))

    # Name the new cells and nets
    lines = []
    cell_names = {}
    for master, name, connections in cells:
        if master.startswith('DFF'):
            match = re.match(r'^(\w+)((?:\[\d+\])*)\$', name)
            if not match or match.group(1) not in registers:
                raise SystemExit(f'eco_change: register {name} of the patch has no design name')
            base = registers[match.group(1)] + match.group(2)
            if base not in design_registers:
                raise SystemExit(f'eco_change: {base} is not a register of the synthesized design')
            cell_names[name] = design_registers[base]
        else:
            cell_names[name] = args.prefix + name.strip('_')
    nets = {}
    for master, name, connections in cells:
        for pin, net in connections.items():
            if net in references or net in nets:
                continue
            clean = net.strip("_").replace("[", "_").replace("]", "")
            nets[net] = f"{args.prefix}net_{clean}" if net.startswith("_") else f"{args.prefix}{clean}"

    # Write the change list
    for net in sorted(set(nets.values())):
        lines.append(f'net {net}')
    driven = set()
    for master, name, connections in cells:
        lines.append(f'cell {cell_names[name]} {master}')
        for pin, net in sorted(connections.items()):
            if net in references:
                lines.append(f'pin {cell_names[name]} {pin} {references[net]}')
            else:
                lines.append(f'pin {cell_names[name]} {pin} new {nets[net]}')
                if pin in OUTPUT_PINS:
                    driven.add(net)
    for bit_name, reference in outputs:
        if bit_name not in driven:
            raise SystemExit(f'eco_change: no patch cell drives output {bit_name}')
        kind, target = reference.split(' ', 1)
        lines.append(f'{kind} {target} {nets[bit_name]}')

    with open(args.output, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    flops = sum(1 for master, name, connections in cells if master.startswith('DFF'))
    print(f'eco_change: {len(cells)} cells ({flops} registers), {len(set(nets.values()))} nets, '
          f'{len(outputs)} changed loads, written to {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
