#!/usr/bin/env python3
"""The hand-off's TAP instruction list against the instruction codes of the TAP's RTL."""

import re
import sys


def read_list(path):
    lines = open(path).read().splitlines()
    header = ' '.join(line for line in lines if line.startswith('#'))
    width = re.search(r'instruction register (\d+) bits', header)
    reset = re.search(r'(\w+) selected in Test-Logic-Reset', header)
    if not width or not reset:
        raise ValueError(f'{path} gives no instruction register width or reset instruction')
    codes = {}
    for line in lines:
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split()
        if len(words) < 2 or not re.fullmatch(r'[01]+|others', words[0]):
            raise ValueError(f'{path}: unparsed line: {line}')
        codes.setdefault(words[1], []).append(words[0])
    return int(width.group(1)), reset.group(1), codes


def read_rtl(path):
    text = open(path).read()
    width = re.search(r'reg\s+\[(\d+):0\]\s+instruction;', text)
    codes = {name: value for name, value in
             re.findall(r"localparam\s+\[\d+:0\]\s+INSTR_(\w+)\s*=\s*\d+'b([01]+);", text)}
    reset = re.search(r'instruction\s*<=\s*INSTR_(\w+);', text)
    if not width or not codes or not reset:
        raise ValueError(f'{path} gives no instruction register, INSTR_ codes or reset instruction')
    return int(width.group(1)) + 1, reset.group(1), codes


def main():
    if len(sys.argv) != 3:
        print('usage: check_tap_list.py LIST TAP_RTL', file=sys.stderr)
        return 2
    try:
        list_width, list_reset, listed = read_list(sys.argv[1])
        rtl_width, rtl_reset, coded = read_rtl(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f'check_tap_list: cannot check: {error}', file=sys.stderr)
        return 2

    misses = []
    if list_width != rtl_width:
        misses.append(f'instruction register {list_width} bits in the list, {rtl_width} in the RTL')
    if list_reset != rtl_reset:
        misses.append(f'{list_reset} selected in Test-Logic-Reset by the list, {rtl_reset} by the RTL')
    for name, code in sorted(coded.items()):
        if listed.get(name) != [code]:
            misses.append(f'{name} is {code} in the RTL, {" ".join(listed.get(name, ["missing"]))} in the list')
        print(f'{name:<14} {code}')

    # The RTL decodes nothing else, so every other code is BYPASS
    for name, codes in sorted(listed.items()):
        if name not in coded and name != 'BYPASS':
            misses.append(f'{name} is listed but the RTL has no code for it')
    bypass = listed.get('BYPASS', [])
    if 'others' not in bypass or '1' * rtl_width not in bypass:
        misses.append(f'BYPASS must be listed for {"1" * rtl_width} and all other codes')
    for code in bypass:
        if code in coded.values():
            misses.append(f'BYPASS code {code} is decoded by the RTL')

    if misses:
        for miss in misses:
            print(f'MISS {miss}')
        print(f'TAP LIST FAIL: {len(misses)} mismatches')
        return 1
    print(f'TAP LIST PASS: {len(coded)} instruction codes and BYPASS as in the RTL')
    return 0


if __name__ == '__main__':
    sys.exit(main())
