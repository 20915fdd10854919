#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'logic'}
PORT = re.compile(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;')
HEADER = re.compile(r'^# chain (\d+) clock (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)$')
FLOP = re.compile(r'^(\d+) (\d+) (\S+)$')
NO_MODEL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
HELD_HIGH = {'scan_en', 'test_mode'}
DRIVEN = {'core_clk', 'fab_clk', 'core_rst_n', 'fab_rst_n', 'scan_in'}


def fail(message):
    sys.exit(f'scan_bench: {message}')


def read_netlist(path):
    cells = {}
    names = set()
    ports = []
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.startswith('module '):
                modules += 1
                continue
            port = PORT.match(line)
            if port:
                ports.append((port.group(1), (port.group(2) or '').strip(), port.group(3)))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
                names.add(match.group(2).lstrip('\\'))
    if modules != 1:
        fail(f'{path}: {modules} modules, expected one flat module')
    if not cells or not ports:
        fail(f'{path}: no cells or no ports found')
    return cells, names, ports


def read_kit(directory):
    """Port directions of every RVT cell model, by module name."""
    models = {}
    for path in sorted(glob.glob(os.path.join(directory, 'asap7sc7p5t_*_RVT_*.v'))):
        name = None
        with open(path) as source:
            for line in source:
                start = re.match(r'^module\s+(\S+)\s*\(', line)
                if start:
                    name = start.group(1)
                    models[name] = []
                    continue
                if name is None:
                    continue
                declaration = re.match(r'^\s*(input|output)\s+([^;]+);', line)
                if declaration:
                    for pin in declaration.group(2).split(','):
                        models[name].append((declaration.group(1), pin.strip()))
                elif line.strip():
                    name = None
    if not models:
        fail(f'no cell models found in {directory}')
    return models


def write_aliases(path, cells, models):
    aliased = 0
    with open(path, 'w') as out:
        for cell in sorted(cells):
            if NO_MODEL.match(cell):
                out.write(f'module {cell} ();\nendmodule\n\n')
                continue
            vt = re.match(r'^(.*_ASAP7_75t_)(L|SL)$', cell)
            if not vt:
                continue
            base = vt.group(1) + 'R'
            if base not in models or not models[base]:
                fail(f'{cell} is used but the kit has no model {base}')
            pins = models[base]
            out.write(f'module {cell} ({", ".join(pin for _, pin in pins)});\n')
            for direction, pin in pins:
                out.write(f'  {direction} {pin};\n')
            connections = ', '.join(f'.{pin}({pin})' for _, pin in pins)
            out.write(f'  {base} u_cell ({connections});\nendmodule\n\n')
            aliased += 1
    return aliased


def read_chains(path):
    chains = []
    flops = 0
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip('\n')
            header = HEADER.match(line)
            if header:
                chain, clock, scan_in, scan_out, length = header.groups()
                if not (int(chain) == int(scan_in) == int(scan_out) == len(chains)):
                    fail(f'{path}:{number}: chain {chain} out of order or on other ports')
                chains.append({'clock': clock, 'length': int(length), 'listed': 0, 'flops': []})
                continue
            flop = FLOP.match(line)
            if flop:
                chain, position = int(flop.group(1)), int(flop.group(2))
                if not chains or chain != len(chains) - 1 or position != chains[-1]['listed']:
                    fail(f'{path}:{number}: flop out of order: {line}')
                chains[-1]['listed'] += 1
                chains[-1]['flops'].append(flop.group(3).replace('\\', ''))
                flops += 1
                continue
            if line.startswith('# chain position instance') or not line.strip():
                continue
            fail(f'{path}:{number}: unparsed line: {line}')
    if not chains:
        fail(f'{path}: no chains')
    for index, chain in enumerate(chains):
        if chain['listed'] != chain['length']:
            fail(f'chain {index} lists {chain["listed"]} flops but its header says {chain["length"]}')
    return chains, flops


def write_setup(path, order_path, ports, chains, names):
    longest = max(chain['length'] for chain in chains)
    widths = {name: width for _, width, name in ports}
    if widths.get('scan_in') != f'[{len(chains) - 1}:0]' or widths.get('scan_out') != f'[{len(chains) - 1}:0]':
        fail(f'scan ports are {widths.get("scan_in")} and {widths.get("scan_out")}, not {len(chains)} wide')
    for name in DRIVEN | HELD_HIGH:
        if name not in widths:
            fail(f'netlist has no port {name}')
    with open(path, 'w') as out:
        out.write(f'localparam CHAINS = {len(chains)};\n')
        out.write(f'localparam LONGEST = {longest};\n')
        out.write(f'localparam PATTERN = {longest + 100};\n\n')

        out.write('// PORTS\n')
        for direction, width, name in ports:
            kind = 'reg' if direction == 'input' else 'wire'
            out.write(f'{kind} {width + " " if width else ""}{name};\n')
        out.write('\ninitial begin\n')
        for direction, width, name in ports:
            if direction == 'input' and name not in DRIVEN:
                out.write(f"  {name} = {'1' if name in HELD_HIGH else '0'};\n")
        out.write('end\n\n')

        out.write('// CHAINS\n')
        out.write('integer length [0:CHAINS-1];\n')
        out.write('reg [8*8-1:0] clock_name [0:CHAINS-1];\n')
        out.write('initial begin\n')
        for index, chain in enumerate(chains):
            out.write(f"  length[{index}] = {chain['length']}; clock_name[{index}] = \"{chain['clock']}\";\n")
        out.write('end\n\n')

        out.write('oban_rcd dut (\n')
        out.write(',\n'.join(f'  .{name}({name})' for _, _, name in ports))
        out.write('\n);\n')

    with open(order_path, 'w') as out:
        # Once the pattern fills every chain, the flop at position j holds the bit entered j + 1 edges earlier,
        # inverted j + 1 times, which checks the listed order flop by flop.
        out.write('task check_order(input integer at);\n')
        out.write('begin\n')
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain['flops']):
                if name not in names:
                    fail(f'chain {index} position {position}: {name} is not in the netlist')
                inverted = '~' if position % 2 == 0 else ''
                out.write(f'  if (dut.\\{name} .QN !== {inverted}pattern[{index}][at - {position + 1}]) '
                          f'order_fault({index}, {position});\n')
        out.write('end\n')
        out.write('endtask\n\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('chains')
    parser.add_argument('kit')
    parser.add_argument('out')
    args = parser.parse_args()

    cells, names, ports = read_netlist(args.netlist)
    models = read_kit(args.kit)
    chains, listed = read_chains(args.chains)
    scan_flops = sum(count for cell, count in cells.items() if cell.startswith('SDF'))
    if scan_flops != listed:
        fail(f'netlist has {scan_flops} scan flops but the chain list holds {listed}')
    aliased = write_aliases(os.path.join(args.out, 'cell_aliases.v'), cells, models)
    write_setup(os.path.join(args.out, 'scan_setup.svh'), os.path.join(args.out, 'scan_order.svh'),
                ports, chains, names)
    print(f'scan_bench: {sum(cells.values())} cells of {len(cells)} kinds, {aliased} aliased, '
          f'{len(chains)} chains, {listed} scan flops')


if __name__ == '__main__':
    main()
