#!/usr/bin/env python3
"""Global-route usage by layer and by region, and the places over capacity.
Exits 1 when the maps and the flow's report disagree, and 2 on an input that
can't be read."""

import argparse
import collections
import re
import sys

# Named instances within this distance of a place are listed as what lies there
NEAR_UM = 3.0
BUSY_SHARE = 0.9
# The picture sums each gcell's square of this many gcells, about the pitch
# of the M5 and M6 supply straps, whose rows would otherwise stripe the map
WINDOW = 9


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f'{path}: {error.strerror}')


def layer_table(path):
    lines = read_lines(path)
    starts = [i for i, line in enumerate(lines) if 'Final congestion report' in line]
    if not starts:
        raise InputError(f'{path}: no final congestion report')
    table = {}
    row = re.compile(r'^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$')
    for line in lines[starts[0] + 3:]:
        if line.startswith('---'):
            break
        match = row.match(line.strip())
        if not match:
            raise InputError(f'{path}: unparsed line in the congestion report: {line!r}')
        name = match.group(1)
        resource, demand, overflow = (int(match.group(k)) for k in (2, 3, 7))
        table[name] = (resource, demand, float(match.group(4)), overflow)
    total = next((line for line in lines[starts[0]:starts[0] + 20] if line.startswith('Total')), None)
    if total is None or not table:
        raise InputError(f'{path}: congestion report without layers or total')
    total_overflow = int(total.split('/')[-1])
    if sum(row[3] for row in table.values()) != total_overflow:
        raise InputError(f'{path}: layer overflows do not add up to {total_overflow}')
    return table, total_overflow


def markers(path):
    lines = read_lines(path)
    found = []
    current = {}
    for line in lines:
        line = line.strip()
        if line.startswith('violation type:'):
            current = {}
        elif line.startswith('srcs:'):
            continue
        elif line.startswith('comment:'):
            match = re.search(r'capacity:(\d+) usage:(\d+) congestion:(\d+)', line)
            if not match:
                raise InputError(f'{path}: unparsed marker comment: {line!r}')
            current['congestion'] = int(match.group(3))
        elif line.startswith('bbox'):
            match = re.search(r'\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
            if not match or 'congestion' not in current:
                raise InputError(f'{path}: unparsed marker box: {line!r}')
            current['box'] = tuple(float(match.group(k)) for k in range(1, 5))
            found.append(current)
        elif line:
            raise InputError(f'{path}: unparsed line: {line!r}')
    return found


def gcell_map(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith('grid '):
        raise InputError(f'{path}: no grid line')
    columns, rows = (int(value) for value in lines[0].split()[1:3])
    values = {}
    directions = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 3 and fields[0] == 'layer':
            directions[fields[1]] = fields[2]
            continue
        if len(fields) != 5:
            raise InputError(f'{path}: unparsed line: {line!r}')
        values[(fields[0], int(fields[1]), int(fields[2]))] = (int(fields[3]), int(fields[4]))
    layers = list(directions)
    if not layers or len(values) != len(layers) * columns * rows:
        raise InputError(f'{path}: {len(values)} gcells for {len(layers)} layers of {columns} x {rows}')
    return values, directions


def read_def(path):
    """Gcell grid, database units, named placed instances and the net pins."""
    lines = read_lines(path)
    grid = {}
    units = None
    instances = {}
    nets = {}
    section = None
    net = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'UNITS':
            units = int(fields[3])
        elif fields[0] == 'GCELLGRID':
            grid[fields[1]] = (int(fields[2]), int(fields[4]), int(fields[6]))
        elif fields[0] in ('COMPONENTS', 'NETS'):
            section = fields[0]
        elif fields[0] == 'END':
            section = None
        elif section == 'COMPONENTS' and fields[0] == '-':
            name = fields[1]
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if place and '.' in name:
                instances[name] = (int(place.group(1)), int(place.group(2)))
        elif section == 'NETS':
            if fields[0] == '-':
                net = fields[1]
                nets[net] = []
            if net is not None:
                nets[net] += re.findall(r'\( (\S+) \S+ \)', line)
    if units is None or 'X' not in grid or 'Y' not in grid or not nets:
        raise InputError(f'{path}: no units, gcell grid or nets')
    return grid, units, instances, nets


def guides_at(path, places):
    """Nets whose guide on the place's layer covers the place."""
    wanted = collections.defaultdict(list)
    for place in places:
        wanted[place['layer']].append(place)
    found = collections.defaultdict(set)
    net = None
    for line in read_lines(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in '()':
            net = fields[0]
        elif len(fields) == 5:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            for place in wanted.get(fields[4], ()):
                x, y = place['centre_dbu']
                if x0 < x < x1 and y0 < y < y1:
                    found[place['key']].add(net)
    return found


def module_of(instance):
    return instance.split('.')[0].replace('\\', '')


def region_names(macros, columns, rows, step_x, step_y, units):
    """Each gcell is over a macro, in a channel between two macros of a row,
    or in the open core."""
    regions = {}
    for x in range(columns):
        centre_x = (x + 0.5) * step_x
        for y in range(rows):
            centre_y = (y + 0.5) * step_y
            inside = [name for name, box in macros.items()
                      if box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]]
            if inside:
                regions[(x, y)] = f'over {short(inside[0])}'
                continue
            beside = [(name, box) for name, box in macros.items() if box[1] <= centre_y < box[3]]
            west = [item for item in beside if item[1][2] <= centre_x]
            east = [item for item in beside if item[1][0] > centre_x]
            if west and east:
                left = max(west, key=lambda item: item[1][2])
                right = min(east, key=lambda item: item[1][0])
                width = (right[1][0] - left[1][2]) / units
                regions[(x, y)] = f'channel {short(left[0])} | {short(right[0])} ({width:.1f} um)'
            else:
                regions[(x, y)] = 'open core'
    return regions


def short(instance):
    return re.sub(r'\.u_sram\.u_macro$|\.u_macro$', '', instance.replace('\\', ''))


def route_summary(directory, layers_expected):
    usage, layers = gcell_map(f'{directory}/usage.txt')
    reserved, reserved_layers = gcell_map(f'{directory}/reserved.txt')
    if layers != reserved_layers or usage.keys() != reserved.keys():
        raise InputError(f'{directory}: usage and reserved maps differ in shape')
    if set(layers) != layers_expected:
        raise InputError(f'{directory}: map layers {sorted(layers)} against the report\'s {sorted(layers_expected)}')
    # Gcells beside the macro pins on M4 read one or two tracks fewer taken in
    # the full route than in the route without nets. They count as no demand.
    cells = {}
    for key, (capacity, used) in usage.items():
        free = max(0, capacity - reserved[key][1])
        demand = max(0, used - reserved[key][1])
        cells[key] = (free, demand, used - capacity)
    return cells, layers


def direction_share(cells, layers, columns, rows):
    """Demand over free tracks per gcell, layers of one direction summed, the
    worse direction taken, as the heat map of the picture shows it."""
    groups = collections.defaultdict(list)
    for layer, direction in layers.items():
        groups[direction].append(layer)
    share = {}
    for x in range(columns):
        for y in range(rows):
            worst = 0.0
            for group in groups.values():
                free = sum(cells[(layer, x, y)][0] for layer in group)
                demand = sum(cells[(layer, x, y)][1] for layer in group)
                if free:
                    worst = max(worst, demand / free)
            share[(x, y)] = worst
    return share


def describe(cells, layers, regions, columns, rows):
    by_layer = {}
    for layer in layers:
        free = sum(cells[key][0] for key in cells if key[0] == layer)
        demand = sum(cells[key][1] for key in cells if key[0] == layer)
        over = sum(1 for key in cells if key[0] == layer and cells[key][2] > 0)
        by_layer[layer] = (free, demand, over)
    by_region = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0]))
    for (layer, x, y), (free, demand, _) in cells.items():
        by_region[regions[(x, y)]][layer][0] += free
        by_region[regions[(x, y)]][layer][1] += demand
    count = collections.Counter(regions.values())
    busy = collections.Counter(regions[key] for key, value in direction_share(cells, layers, columns, rows).items()
                               if value >= BUSY_SHARE)
    return by_layer, by_region, busy, count


def window_sums(cells, layers, columns, rows, size):
    """Free and demand summed over a square of gcells around each gcell."""
    half = size // 2
    sums = {}
    for layer in layers:
        for index in (0, 1):
            prefix = [[0] * (rows + 1) for _ in range(columns + 1)]
            for x in range(columns):
                for y in range(rows):
                    prefix[x + 1][y + 1] = (cells[(layer, x, y)][index] + prefix[x][y + 1]
                                            + prefix[x + 1][y] - prefix[x][y])
            for x in range(columns):
                x0, x1 = max(0, x - half), min(columns, x + half + 1)
                for y in range(rows):
                    y0, y1 = max(0, y - half), min(rows, y + half + 1)
                    total = prefix[x1][y1] - prefix[x0][y1] - prefix[x1][y0] + prefix[x0][y0]
                    sums.setdefault((layer, x, y), [0, 0])[index] = total
    return sums


def print_places(title, places, nets_at, net_pins, instances, units):
    print(f'\n{title}: {len(places)} gcells')
    print(f'{"layer":6} {"gcell box, um":32} {"free":>4} {"demand":>6}  region; nets; named cells within {NEAR_UM:.0f} um')
    for place in places:
        nets = nets_at.get(place['key'], set())
        modules = collections.Counter()
        for net in nets:
            for module in {module_of(pin) for pin in net_pins.get(net, ()) if '.' in pin}:
                modules[module] += 1
        x, y = place['centre_dbu']
        near = collections.Counter(module_of(name) for name, (ix, iy) in instances.items()
                                   if abs(ix - x) <= NEAR_UM * units and abs(iy - y) <= NEAR_UM * units)
        box = '({:.2f}, {:.2f}) ({:.2f}, {:.2f})'.format(*place['box'])
        net_text = ', '.join(f'{name} {n}' for name, n in modules.most_common(4)) or 'no named cell'
        near_text = ', '.join(f'{name} {n}' for name, n in near.most_common(3)) or 'none'
        print(f'{place["layer"]:6} {box:32} {place["free"]:4d} {place["demand"]:6d}  '
              f'{place["region"]}; {len(nets)} nets reach {net_text}; near: {near_text}')


def over_places(cells, regions, step_x, step_y, units):
    places = []
    for (layer, x, y), (free, demand, excess) in sorted(cells.items(), key=lambda item: (item[0][2], item[0][1], item[0][0])):
        if excess > 0:
            places.append({
                'key': (layer, x, y), 'layer': layer, 'free': free, 'demand': demand,
                'box': (x * step_x / units, y * step_y / units, (x + 1) * step_x / units, (y + 1) * step_y / units),
                'centre_dbu': (int((x + 0.5) * step_x), int((y + 0.5) * step_y)),
                'region': regions[(x, y)]})
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--log', required=True)
    parser.add_argument('--markers', required=True)
    parser.add_argument('--first', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--heatmap', required=True)
    options = parser.parse_args()

    table, total_overflow = layer_table(options.log)
    marker_list = markers(options.markers)
    density = re.search(r'^export PLACE_DENSITY\s*=\s*([\d.]+)', '\n'.join(read_lines(options.config)), re.M)
    if not density:
        raise InputError(f'{options.config}: no PLACE_DENSITY')
    utilization = [line for line in read_lines(options.log) if 'Utilization:' in line]
    if not utilization:
        raise InputError(f'{options.log}: no placement utilization line')

    grid, units, instances, net_pins = read_def(f'{options.final}/layout.def')
    columns, step_x = grid['X'][1], grid['X'][2]
    rows, step_y = grid['Y'][1], grid['Y'][2]
    macros = {}
    for line in read_lines(f'{options.final}/macros.txt'):
        name, *box = line.split()
        macros[name] = tuple(int(value) for value in box)
    if not macros:
        raise InputError(f'{options.final}/macros.txt: no macros')
    regions = region_names(macros, columns, rows, step_x, step_y, units)
    signal_layers = {name for name, row in table.items() if row[0] > 0}

    failures = []
    print(f'Layers, first global route ({options.log}):')
    print(f'{"layer":6} {"resource":>9} {"demand":>9} {"usage":>7} {"over":>5}')
    for name, (resource, demand, share, overflow) in table.items():
        print(f'{name:6} {resource:9d} {demand:9d} {share:6.2f}% {overflow:5d}')
    print(f'total overflow {total_overflow} edges; {len(marker_list)} markers in {options.markers} '
          f'add up to {sum(m["congestion"] for m in marker_list)}')
    if sum(m['congestion'] for m in marker_list) != total_overflow:
        failures.append('the markers do not add up to the total overflow')

    summaries = {}
    for stage, directory in (('first', options.first), ('final', options.final)):
        cells, layers = route_summary(directory, signal_layers)
        summaries[stage] = (cells, layers)
    first_cells, layers = summaries['first']
    final_cells, _ = summaries['final']

    # The rerun must be the flow's first route, edge for edge
    first_places = over_places(first_cells, regions, step_x, step_y, units)
    for layer in layers:
        mapped = sum(1 for place in first_places if place['layer'] == layer)
        if mapped != table[layer][3]:
            failures.append(f'{layer}: {mapped} gcells over capacity in the rerun, {table[layer][3]} in the log')
    per_marker = collections.Counter()
    for place in first_places:
        per_marker[tuple(round(value, 2) for value in place['box'])] += 1
    for marker in marker_list:
        box = tuple(round(value, 2) for value in marker['box'])
        if per_marker.get(box, 0) != marker['congestion']:
            failures.append(f'marker at {box}: {marker["congestion"]} in the report, {per_marker.get(box, 0)} in the map')

    print(f'\nPlacement density setting {density.group(1)}; {utilization[-1].split("]")[-1].strip()} after repair')

    for stage in ('first', 'final'):
        cells, _ = summaries[stage]
        by_layer, by_region, busy, count = describe(cells, layers, regions, columns, rows)
        print(f'\nGcell map of the {stage} route: free tracks after blockages and the layer adjustment, '
              f'demand of the nets, gcells over capacity')
        print(f'{"layer":6} {"free":>9} {"demand":>9} {"usage":>7} {"over":>5}')
        for layer in layers:
            free, demand, over = by_layer[layer]
            print(f'{layer:6} {free:9d} {demand:9d} {100.0 * demand / free:6.2f}% {over:5d}')
        if stage == 'first':
            continue
        print(f'\nUsage by region, {stage} route: demand over free tracks by layer; busy: gcells at '
              f'{100 * BUSY_SHARE:.0f}% or more in either direction')
        print(f'{"region":44} {"um2":>6} ' + ' '.join(f'{layer:>6}' for layer in layers) + '   busy')
        for region in sorted(by_region, key=lambda name: (name.split()[0], name)):
            shares = []
            for layer in layers:
                free, demand = by_region[region][layer]
                shares.append(f'{100.0 * demand / free:5.1f}%' if free else '     -')
            area = count[region] * step_x * step_y / units ** 2
            print(f'{region:44} {area:6.0f} ' + ' '.join(shares) + f'  {100.0 * busy[region] / count[region]:4.1f}%')

    nets_first = guides_at(f'{options.first}/route.guide', first_places)
    print_places('Over capacity after the first route', first_places, nets_first, net_pins, instances, units)
    final_places = over_places(final_cells, regions, step_x, step_y, units)
    nets_final = guides_at(f'{options.final}/route.guide', final_places)
    print_places('Over capacity after repair (saved route)', final_places, nets_final, net_pins, instances, units)

    with open(options.heatmap, 'w') as out:
        for (layer, x, y), (free, demand) in window_sums(final_cells, layers, columns, rows, WINDOW).items():
            if free or demand:
                out.write(f'gcell {layer} {x} {y} {free} {demand}\n')
        for place in final_places:
            box = place['box']
            out.write(f'over {(box[0] + box[2]) / 2:.3f} {(box[1] + box[3]) / 2:.3f}\n')

    if failures:
        for failure in failures:
            print(f'MISMATCH {failure}')
        print('CONGESTION MAP FAIL')
        return 1
    print('\nCONGESTION MAP PASS: the rerun matches the flow\'s first route')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print(f'congestion_report: {error}', file=sys.stderr)
        sys.exit(2)
