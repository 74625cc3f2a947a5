#!/usr/bin/env python3
"""The abstract's pins against the final DEF's pins and the GDS's pin shapes and labels."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


class Unreadable(Exception):
    pass


def nm(value):
    return round(float(value) * 1000)


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(rf'^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$', text, re.M | re.S)
    if not body:
        raise Unreadable(f'no MACRO {macro} in {path}')
    pins = {}
    for name, pin in re.findall(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', body.group(1), re.M | re.S):
        use = re.search(r'USE (\w+)', pin)
        shapes = set()
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                if layer is None or len(words) < 5:
                    raise Unreadable(f'{path}: pin {name}: {line.strip()}')
                x1, y1, x2, y2 = (nm(word) for word in words[1:5])
                shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if not shapes:
            raise Unreadable(f'{path}: pin {name} has no rectangle')
        pins[name] = (use.group(1) if use else 'SIGNAL', shapes)
    if not pins:
        raise Unreadable(f'no pins in MACRO {macro} of {path}')
    return pins


# DEF orientation as a map of a rectangle's corner offsets
ORIENT = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


def read_def(path):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    section = re.search(r'^PINS (\d+) ;(.*?)^END PINS', text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f'no UNITS or PINS section in {path}')
    scale = 1000 / int(units.group(1))
    pins = {}
    for statement in section.group(2).split(';'):
        statement = ' '.join(statement.split())
        if not statement:
            continue
        name = re.match(r'- (\S+) ', statement)
        ports = statement.split('+ PORT')[1:]
        if not name or not ports:
            raise Unreadable(f'{path}: unparsed pin: {statement[:200]}')
        shapes = set()
        for port in ports:
            place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', port)
            rects = re.findall(r'\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port)
            if not place or not rects or place.group(3) not in ORIENT:
                raise Unreadable(f'{path}: unparsed port of {name.group(1)}: {port[:200]}')
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            turn = ORIENT[place.group(3)]
            for layer, *corners in rects:
                x1, y1 = turn(int(corners[0]), int(corners[1]))
                x2, y2 = turn(int(corners[2]), int(corners[3]))
                xs = [round((origin_x + x) * scale) for x in (x1, x2)]
                ys = [round((origin_y + y) * scale) for y in (y1, y2)]
                shapes.add((layer, min(xs), min(ys), max(xs), max(ys)))
        pins[name.group(1)] = shapes
    if len(pins) != int(section.group(1)):
        raise Unreadable(f'{path}: {len(pins)} pins read, {section.group(1)} declared')
    return pins


def read_layer_map(path):
    text = open(path).read()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        found.setdefault(name, {})[purpose] = (int(layer), int(datatype))
    if not found:
        raise Unreadable(f'no PIN or LABEL layers in the layer map of {path}')
    return found


def read_gds(path, layers, metals):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise Unreadable(f'{path} has {len(top)} top cells')
    top = top[0]
    scale = layout.dbu * 1000
    boxes = {}
    labels = defaultdict(set)
    for metal in metals:
        if metal not in layers or set(layers[metal]) != {'PIN', 'LABEL'}:
            raise Unreadable(f'the layer map gives no pin and label layer for {metal}')
        boxes[metal] = []
        pin_index = layout.find_layer(db.LayerInfo(*layers[metal]['PIN']))
        label_index = layout.find_layer(db.LayerInfo(*layers[metal]['LABEL']))
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                if shape.is_box() or shape.is_polygon():
                    if shape.is_polygon() and not shape.polygon.is_box():
                        raise Unreadable(f'{path}: a pin shape on {metal} is no rectangle: {shape}')
                    box = shape.bbox()
                    boxes[metal].append(tuple(round(value * scale) for value in
                                              (box.left, box.bottom, box.right, box.top)))
        if label_index is not None:
            for shape in top.shapes(label_index).each(db.Shapes.STexts):
                position = shape.text.trans.disp
                labels[shape.text.string].add((metal, round(position.x * scale), round(position.y * scale)))
    return boxes, labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--macro', default='ort')
    parser.add_argument('--layer-map', required=True, help='KLayout technology file with the LEF/DEF layer map')
    parser.add_argument('lef')
    parser.add_argument('def_file', metavar='def')
    parser.add_argument('gds')
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef, args.macro)
        placed = read_def(args.def_file)
        layers = read_layer_map(args.layer_map)
        metals = sorted({shape[0] for _, shapes in lef.values() for shape in shapes})
        boxes, labels = read_gds(args.gds, layers, metals)
    except (OSError, Unreadable) as error:
        print(f'check_pins: cannot check: {error}', file=sys.stderr)
        return 2

    misses = []
    for name in sorted(set(lef) ^ set(placed)):
        misses.append(f'{name}: only in the {"LEF" if name in lef else "DEF"}')

    # Every LEF rectangle of a pin is the DEF's and a GDS pin shape
    gds_boxes = {metal: set(found) for metal, found in boxes.items()}
    claimed = defaultdict(set)
    for name, (use, shapes) in sorted(lef.items()):
        if name in placed and shapes != placed[name]:
            misses.append(f'{name}: LEF {sorted(shapes - placed[name])[:2]} against DEF {sorted(placed[name] - shapes)[:2]}')
        for layer, *rect in shapes:
            if tuple(rect) not in gds_boxes[layer]:
                misses.append(f'{name}: no GDS pin shape at {layer} {rect}')
            claimed[layer].add(tuple(rect))

        # Its label lies inside one of its own rectangles, on the same metal
        found = labels.get(name, set())
        if not found:
            misses.append(f'{name}: no label in the GDS')
        for metal, x, y in found:
            if not any(layer == metal and x1 <= x <= x2 and y1 <= y <= y2 for layer, x1, y1, x2, y2 in shapes):
                misses.append(f'{name}: GDS label at {metal} ({x}, {y}) outside its LEF rectangles')
    for metal, found in sorted(boxes.items()):
        for rect in sorted(set(found) - claimed[metal]):
            misses.append(f'GDS pin shape {metal} {list(rect)} belongs to no LEF pin')
        if len(found) != len(set(found)):
            misses.append(f'GDS has {len(found) - len(set(found))} repeated pin shapes on {metal}')
    for name in sorted(set(labels) - set(lef)):
        misses.append(f'GDS label {name} names no LEF pin')

    signals = sum(1 for use, _ in lef.values() if use not in ('POWER', 'GROUND'))
    shapes = sum(len(shapes) for _, shapes in lef.values())
    print(f'FIGURE pins_checked {len(lef)}')
    print(f'{len(lef)} pins ({signals} signal) with {shapes} rectangles on {", ".join(metals)}, '
          f'{sum(len(found) for found in labels.values())} GDS labels')
    if misses:
        for miss in misses[:40]:
            print(f'MISS {miss}')
        if len(misses) > 40:
            print(f'... and {len(misses) - 40} more')
        print(f'PIN CHECK FAIL: {len(misses)} mismatches')
        return 1
    print('PIN CHECK PASS: LEF, DEF and GDS agree on every pin')
    return 0


if __name__ == '__main__':
    sys.exit(main())
