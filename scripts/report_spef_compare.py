#!/usr/bin/env python3
"""SPEF comparison by net"""

import argparse
import sys


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                if line.startswith('*') and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith('*D_NET'):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0, 0]
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                section = 'other'
            elif line.startswith('*END'):
                net = None
                section = None
            elif section == 'res' and net is not None and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f'report_spef_compare: unparsed resistor line in {path}: {line.strip()}')
                nets[net][1] += float(fields[3])
                nets[net][2] += 1
    if not nets:
        sys.exit(f'report_spef_compare: no nets in {path}')
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('spefs', nargs='+', help='LABEL=PATH')
    parser.add_argument('--nets', nargs='+', required=True)
    args = parser.parse_args()

    # Read each file
    tables = []
    for item in args.spefs:
        label, path = item.split('=', 1)
        print(f'report_spef_compare: reading {path}', file=sys.stderr)
        tables.append((label, read_spef(path)))

    # Compare totals
    print('nets ' + ' '.join(f'{label}:{len(nets)}' for label, nets in tables))
    total = ' '.join(f'{label}:{sum(value[0] for value in nets.values()):.3f}pF' for label, nets in tables)
    print(f'total capacitance {total}')
    for label, nets in tables[1:]:
        common = set(nets) & set(tables[0][1])
        ratios = sorted(nets[name][0] / tables[0][1][name][0] for name in common if tables[0][1][name][0] > 0)
        middle = ratios[len(ratios) // 2]
        print(f'{label}/{tables[0][0]} capacitance ratio over {len(ratios)} nets: median {middle:.4f}, '
              f'min {ratios[0]:.4f}, max {ratios[-1]:.4f}')

    # Compare the chosen nets
    for name in args.nets:
        row = []
        for label, nets in tables:
            if name not in nets:
                sys.exit(f'report_spef_compare: net {name} missing from {label}')
            cap, res, count = nets[name]
            row.append(f'{label} {cap * 1000:.3f} fF {res:.1f} ohm ({count} R)')
        print(f'{name}: ' + ', '.join(row))


if __name__ == '__main__':
    main()
