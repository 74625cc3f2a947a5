#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts of one macro: every PIN block (name,
direction, use, ports and shapes), in order. Obstructions and the rest are
not compared. Exit 1 where they differ or a file holds no pin.

    lef_pins.py FIRST.lef SECOND.lef
"""

import sys


def pins(path):
    blocks, current = [], None
    for line in open(path):
        words = line.split()
        if current is None and len(words) >= 2 and words[0] == 'PIN':
            current = [line.strip()]
        elif current is not None:
            current.append(' '.join(words))
            if len(words) >= 2 and words[0] == 'END' and words[1] == current[0].split()[1]:
                blocks.append(current)
                current = None
    if not blocks:
        sys.exit(f'lef_pins: no PIN in {path}')
    return blocks


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = (pins(path) for path in sys.argv[1:])
    if first == second:
        print(f'lef_pins: pass, {len(first)} pins equal in name, order and shapes')
        return
    names = [block[0] for block in first], [block[0] for block in second]
    if names[0] != names[1]:
        print(f'lef_pins: FAIL, pin names or order differ ({len(first)} against {len(second)} pins)')
    else:
        differ = [a[0] for a, b in zip(first, second) if a != b]
        print(f'lef_pins: FAIL, {len(differ)} pins differ, such as {", ".join(differ[:5])}')
    sys.exit(1)


if __name__ == '__main__':
    main()
