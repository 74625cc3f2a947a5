#!/usr/bin/env python3
"""Cell count of a synthesized netlist: standard cells without buffers and
tie cells, with macros and registers listed apart."""
import re
import sys
from collections import Counter

netlist = open(sys.argv[1]).read()
masters = Counter(re.findall(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(',
                             netlist, re.M))
masters.pop('module', None)

macros = {m: n for m, n in masters.items() if m.startswith('fakeram')}
buffers = sum(n for m, n in masters.items() if re.match(r'(BUF|HB\d)', m))
ties = sum(n for m, n in masters.items() if m.startswith('TIE'))
registers = sum(n for m, n in masters.items() if re.match(r'(DFF|SDF|ASYNC)', m))
total = sum(n for m, n in masters.items() if m not in macros)
vt = Counter()
for m, n in masters.items():
    suffix = re.search(r'_ASAP7_75t_(SL|L|R)$', m)
    if suffix:
        vt[suffix.group(1)] += n

print(f'cells {total - buffers - ties}')
print(f'buffers {buffers}')
print(f'ties {ties}')
print(f'registers {registers}')
print(f'macros {sum(macros.values())} ' + ' '.join(f'{m}:{n}' for m, n in sorted(macros.items())))
print('vt ' + ' '.join(f'{k}:{100.0 * n / max(1, sum(vt.values())):.1f}%' for k, n in sorted(vt.items())))
