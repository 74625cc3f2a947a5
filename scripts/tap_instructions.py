#!/usr/bin/env python3
"""TAP instruction list for the hand-off, from the TAP table of the interface specification."""

import re
import sys


def section(lines, title):
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r'-{3,}', lines[index + 1].strip()):
            end = index + 2
            while end < len(lines) - 1 and not re.fullmatch(r'[-=~]{3,}', lines[end + 1].strip()):
                end += 1
            return lines[index + 2:end]
    return []


def table_rows(lines):
    rows = []
    inside = False
    for line in lines:
        if line.startswith('.. list-table::'):
            inside = True
            continue
        if not inside:
            continue
        if line and not line.startswith(' '):
            break
        text = line.strip()
        if text.startswith('* - '):
            rows.append([text[4:]])
        elif text.startswith('- ') and rows:
            rows[-1].append(text[2:])
        elif text and rows and not text.startswith(':'):
            rows[-1][-1] += ' ' + text
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: tap_instructions.py INTERFACE_RST')
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f'tap_instructions: {error}')
    tap = section(lines, 'TAP')
    rows = table_rows(tap)
    if len(rows) < 2 or rows[0][:2] != ['Code', 'Instruction'] or any(len(row) != 3 for row in rows):
        sys.exit('tap_instructions: no table of code, instruction and data register under the TAP heading')
    intro = ' '.join(line.strip() for line in tap if line.strip() and not line.startswith('..'))
    width = re.search(r'instruction register is (\d+) bits', intro)
    reset = re.search(r'loads (\w+) in Test-Logic-Reset', intro)
    if not width or not reset:
        sys.exit('tap_instructions: the TAP section gives no instruction register width or reset instruction')

    print('# ort TAP instructions, IEEE 1149.1')
    print(f'# instruction register {width.group(1)} bits, {reset.group(1)} selected in Test-Logic-Reset')
    print(f'# {"code":<7} {"instruction":<14} data register')
    for code, instruction, register in rows[1:]:
        print(f'{code.replace("``", ""):<9} {instruction.replace("``", ""):<14} {register.replace("``", "")}')


if __name__ == '__main__':
    main()
