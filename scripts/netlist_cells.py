#!/usr/bin/env python3
"""Cell counts of a mapped ASAP7 netlist: planned size and Vt mix."""
import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'logic'}
NOT_LOGIC = re.compile(r'^(BUF|TIE|FILLER|DECAP|TAPCELL|HB\dxp)')
VT = re.compile(r'_ASAP7_75t_(SL|L|R)$')


def count(path):
    cells = {}
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith('module '):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if modules != 1:
        sys.exit(f'{path}: {modules} modules, expected one flat module')
    if not cells:
        sys.exit(f'{path}: no cell instances found')
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--planned', type=int, help='planned cell count; logic cells must lie within 1.5 times it')
    parser.add_argument('--max-slvt-pct', type=float, help='largest share of SLVT standard cells')
    args = parser.parse_args()

    cells = count(args.netlist)
    failed = False

    standard = {name: n for name, n in cells.items() if VT.search(name)}
    macros = {name: n for name, n in cells.items() if not VT.search(name)}
    total = sum(standard.values())
    logic = sum(n for name, n in standard.items() if not NOT_LOGIC.match(name))
    print(f'cells {total}')
    print(f'logic_cells {logic}')
    print('macros ' + ' '.join(f'{name}={n}' for name, n in sorted(macros.items())))

    if args.planned is not None:
        ceiling = 1.5 * args.planned
        verdict = 'pass' if logic <= ceiling else 'FAIL'
        failed |= logic > ceiling
        print(f'{verdict}: logic cells {logic} against {ceiling:.0f} (1.5 x planned {args.planned}), '
              f'{100.0 * logic / args.planned:.1f}% of planned')

    if args.max_slvt_pct is not None:
        flavours = {'L': 0, 'SL': 0, 'R': 0}
        for name, n in standard.items():
            flavours[VT.search(name).group(1)] += n
        slvt = 100.0 * flavours['SL'] / total
        verdict = 'pass' if slvt <= args.max_slvt_pct else 'FAIL'
        failed |= slvt > args.max_slvt_pct
        print(f'{verdict}: SLVT {flavours["SL"]} of {total} cells, {slvt:.1f}% against {args.max_slvt_pct}% '
              f'(LVT {flavours["L"]}, RVT {flavours["R"]})')

    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
