#!/usr/bin/env python3
"""Copy an RTL folder and mark the named nets to be kept by synthesis.

The functional ECO rewires the routed layout at a few named nets. It finds
them by synthesizing the old and the new RTL with those nets kept, so that
each has a name in the netlist. Names are as in the flat netlist: a net of
ort itself (insert_grant), or one of a unit, by its instance (u_xbar.head_hit,
where u_xbar is an instance of ort_xbar), with or without a bit index.

    keep_nets.py SOURCE DESTINATION NETS_FILE old|new

NETS_FILE holds pairs of names, old and new, one pair a line; '#' starts a
comment. Every name must match one declaration, or the script fails.
"""

import os
import re
import shutil
import sys


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in ('old', 'new'):
        sys.exit(__doc__)
    source, destination, nets_file, column = sys.argv[1:]
    wanted = {}
    for line in open(nets_file):
        words = line.split('#')[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f'keep_nets: {nets_file}: want an old and a new name: {line.rstrip()}')
        name = re.sub(r'\[\d+\]$', '', words[0 if column == 'old' else 1])
        unit, _, net = name.rpartition('.')
        if unit and not re.fullmatch(r'u_\w+', unit):
            sys.exit(f'keep_nets: {name}: only nets of ort or of one of its units (u_name.net)')
        path = 'ort.v' if not unit else f'ort_{unit[2:]}.v'
        wanted.setdefault(path, set()).add(net)

    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree(source, destination)
    for path, nets in sorted(wanted.items()):
        full = os.path.join(destination, path)
        if not os.path.exists(full):
            sys.exit(f'keep_nets: no file {path} in {source}')
        lines = open(full).readlines()
        found = set()
        for number, line in enumerate(lines):
            match = re.match(r'(\s*)((?:reg|wire)\b.*?)([A-Za-z_]\w*)\s*([=;])', line)
            if match and match.group(3) in nets and '(* keep *)' not in line:
                lines[number] = f'{match.group(1)}(* keep *) {line.lstrip()}'
                found.add(match.group(3))
        missing = sorted(nets - found)
        if missing:
            sys.exit(f'keep_nets: no declaration of {", ".join(missing)} in {path}')
        with open(full, 'w') as handle:
            handle.writelines(lines)
        print(f'keep_nets: {path}: {len(found)} nets kept')


if __name__ == '__main__':
    main()
