#!/usr/bin/env python3
"""Failing setup endpoints of scripts/path_classes.tcl, grouped by class: count, worst slack, the
deepest path in stages, and the worst path's ends. A line that does not parse stops the script."""
import argparse
import re
import sys

# (class, test on startpoint, endpoint, start clock, end clock); the first that matches wins
def is_port(name):
    return '/' not in name

def is_macro(name):
    return re.search(r'\.u_macro/', name) is not None

def is_gate_enable(name):
    return name.endswith('/ENA') and ('gate' in name or 'icg' in name)

CLASSES = [
    ('clock crossing', lambda s, e, sc, ec: sc != ec and sc != '-' and ec != '-'),
    ('port to clock gate enable', lambda s, e, sc, ec: is_port(s) and is_gate_enable(e)),
    ('register to clock gate enable', lambda s, e, sc, ec: is_gate_enable(e)),
    ('port to register', lambda s, e, sc, ec: is_port(s)),
    ('register to port', lambda s, e, sc, ec: is_port(e)),
    # a bank's read data, from its macros or its read buffer, to the lookup's stage 6 bucket registers
    ('macro read to compare', lambda s, e, sc, ec: (is_macro(s) or re.search(r'gen_bank\[\d+\]\.u_bank\.buffer_data', s) is not None)
        and not e.startswith('u_learn.')),
    ('queue to macro write', lambda s, e, sc, ec: is_macro(e)),
    ('queue match', lambda s, e, sc, ec: re.search(r'gen_bank\[\d+\]\.u_bank\.(match|next_match|stage4|entry)', e) is not None
        or re.search(r'\.match', e) is not None),
    ('hash', lambda s, e, sc, ec: 'hash' in e),
    ('learn engine', lambda s, e, sc, ec: e.startswith('u_learn.') or s.startswith('u_learn.')),
    ('update merge', lambda s, e, sc, ec: e.startswith('u_merge.')),
    ('other', lambda s, e, sc, ec: True),
]

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('paths', help='output of scripts/path_classes.tcl')
    args = parser.parse_args()
    header = []
    rows = []
    with open(args.paths) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip('\n')
            if line.startswith('#'):
                header.append(line[2:])
                continue
            if line.startswith('slack\t'):
                continue
            fields = line.split('\t')
            if len(fields) != 6:
                sys.exit(f'{args.paths}:{number}: expected 6 fields, got {len(fields)}')
            try:
                slack, stages = float(fields[0]), int(fields[1])
            except ValueError:
                sys.exit(f'{args.paths}:{number}: slack or stages is not a number')
            rows.append((slack, stages, *fields[2:]))
    if not header:
        sys.exit(f'{args.paths}: no header lines')
    groups = {}
    for row in rows:
        slack, stages, start_clock, end_clock, start, end = row
        for name, test in CLASSES:
            if test(start, end, start_clock, end_clock):
                groups.setdefault(name, []).append(row)
                break
    for line in header:
        print(line)
    print(f'{"class":32} {"ends":>6} {"worst ps":>9} {"stages":>7}  worst path')
    for name, _ in CLASSES:
        members = groups.get(name)
        if not members:
            print(f'{name:32} {0:6d} {"-":>9} {"-":>7}')
            continue
        worst = min(members)
        deepest = max(row[1] for row in members)
        print(f'{name:32} {len(members):6d} {worst[0]:9.1f} {worst[1]:3d}/{deepest:<3d}  {worst[4]} -> {worst[5]}')
    print(f'{"all":32} {len(rows):6d}')

if __name__ == '__main__':
    main()
