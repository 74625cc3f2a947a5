"""Holds the placed design and the flow's settings to the floorplan and scan
targets. Run with OpenROAD's Python:

    openroad -python -exit scripts/check_floorplan.py --start START.def \
        --placed PLACED.def --chains scan_chains.def --config flow/config.mk

Exits 1 on any miss and 2 on an input that can't be read."""

import argparse
import os
import re
import sys
import traceback

import odb

UTILIZATION = (53.0, 55.0)
ASPECT = (1.58, 1.62)
CHANNEL_UM = 15.0
FLUSH_UM = 0.05
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.01
SIGNAL_TOP_LAYER = 'M7'
SUPPLY_LAYERS = ('M8', 'M9')
PIN_EDGES = [
    ('west', r'(req_|rty_)'),
    ('east', r'(rsp_|cpl_)'),
    ('south', r'(chk_|apb_|scan_|pclk$|presetn$|tck$|trst_n$|tms$|tdi$|tdo$|test_mode$)'),
    ('north', r'(clk$|rst_n$)'),
]

misses = []


def miss(text):
    misses.append(text)
    print('MISS ' + text)


def note(text):
    print('     ' + text)


def read_def(path, flow_home):
    if not os.path.isfile(path):
        raise RuntimeError(f'no file {path}')
    lef_dir = os.path.join(flow_home, 'platforms', 'asap7', 'lef')
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(lef_dir, 'asap7_tech_1x_201209.lef'))
    for name in ('asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
                 'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeram_256x64.lef', 'fakeram_256x128.lef'):
        odb.read_lef(db, os.path.join(lef_dir, name))
    chip = odb.read_def(db.getTech(), path)
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f'{path} could not be read')
    return chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


# Utilization and outline

def check_start(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts())
    utilization = 100.0 * used / core_area
    note(f'start: cells and macros {used:.1f} um2 over core {core_area:.1f} um2, {utilization:.2f}%')
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        miss(f'starting utilization {utilization:.2f}% outside {UTILIZATION[0]} to {UTILIZATION[1]}%')


def check_outline(block):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    note(f'die {um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um, aspect {aspect:.4f}')
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        miss(f'outline aspect {aspect:.4f} outside {ASPECT[0]} to {ASPECT[1]}')


# Macros

class Macro:
    def __init__(self, block, inst):
        box = inst.getBBox()
        self.inst = inst
        self.name = inst.getName()
        self.master = inst.getMaster().getName()
        self.orient = inst.getOrient()
        self.left, self.bottom = um(block, box.xMin()), um(block, box.yMin())
        self.right, self.top = um(block, box.xMax()), um(block, box.yMax())
        # fakeram pins are on the west edge of the unturned macro
        self.pins_east = self.orient == 'MY'


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-6


def check_macros(block):
    core = block.getCoreArea()
    core_left, core_bottom = um(block, core.xMin()), um(block, core.yMin())
    core_right, core_top = um(block, core.xMax()), um(block, core.yMax())
    macros = [Macro(block, inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) < 12:
        miss(f'{len(macros)} macros, expected NUM_BANKS + 4 of at least 10')
    for macro in macros:
        note(f'macro {macro.name} {macro.master} {macro.orient} at ({macro.left:.3f}, {macro.bottom:.3f})')
        if macro.orient not in ('R0', 'MY'):
            miss(f'{macro.name} turned {macro.orient}, only R0 and MY are allowed')
        if macro.inst.getPlacementStatus() not in ('FIRM', 'LOCKED', 'COVER'):
            miss(f'{macro.name} is not fixed ({macro.inst.getPlacementStatus()})')
        if (macro.left < core_left - 1e-6 or macro.right > core_right + 1e-6
                or macro.bottom < core_bottom - 1e-6 or macro.top > core_top + 1e-6):
            miss(f'{macro.name} lies outside the core')
        if abs(macro.bottom - core_bottom) > FLUSH_UM and abs(core_top - macro.top) > FLUSH_UM:
            miss(f'{macro.name} is flush with neither the north nor the south core edge')
        x, y = macro.inst.getLocation()
        grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
        if x % grid or y % grid:
            miss(f'{macro.name} is off the manufacturing grid')

    for index, a in enumerate(macros):
        for b in macros[index + 1:]:
            if overlap(a.left, a.right, b.left, b.right) and overlap(a.bottom, a.top, b.bottom, b.top):
                miss(f'{a.name} overlaps {b.name}')
                continue
            if overlap(a.bottom, a.top, b.bottom, b.top):
                west, east = (a, b) if a.left < b.left else (b, a)
                gap = east.left - west.right
                if abs(gap) < 1e-6:
                    if west.pins_east or not east.pins_east:
                        miss(f'{west.name} and {east.name} abut on a pin edge')
                elif gap < CHANNEL_UM - 1e-6:
                    miss(f'channel of {gap:.3f} um between {west.name} and {east.name}')
            if overlap(a.left, a.right, b.left, b.right):
                south, north = (a, b) if a.bottom < b.bottom else (b, a)
                gap = north.bottom - south.top
                if gap < CHANNEL_UM - 1e-6:
                    miss(f'vertical gap of {gap:.3f} um between {south.name} and {north.name}')

    # Each pin edge faces a channel or the core, never the core's edge
    for macro in macros:
        if macro.pins_east:
            front = [m.left - macro.right for m in macros
                     if m.left >= macro.right - 1e-6 and overlap(m.bottom, m.top, macro.bottom, macro.top)]
            front.append(core_right - macro.right)
        else:
            front = [macro.left - m.right for m in macros
                     if m.right <= macro.left + 1e-6 and overlap(m.bottom, m.top, macro.bottom, macro.top)]
            front.append(macro.left - core_left)
        if min(front) < CHANNEL_UM - 1e-6:
            miss(f'pin edge of {macro.name} faces only {min(front):.3f} um')

    # Cache ways at the south-west, overflow banks at the east ends of the rows
    ways = [m for m in macros if m.master == 'fakeram_256x128']
    south_row = sorted((m for m in macros if abs(m.bottom - core_bottom) <= FLUSH_UM), key=lambda m: m.left)
    if len(ways) != 2 or {m.name for m in south_row[:2]} != {m.name for m in ways}:
        miss('the cache ways are not the two westmost macros of the south row')
    for row in (south_row, [m for m in macros if abs(core_top - m.top) <= FLUSH_UM]):
        overflow = [m for m in row if 'overflow' in m.name]
        if len(overflow) != 1 or max(row, key=lambda m: m.right) is not overflow[0]:
            miss('a row does not end in the east with one overflow bank')
    return ways


# Pins

def check_pins(block, ways):
    die = block.getDieArea()
    tech = block.getTech()
    top_level = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    way_left = min((w.left for w in ways), default=0.0)
    way_right = max((w.right for w in ways), default=0.0)
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ('POWER', 'GROUND'):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            miss(f'pin {name} is not placed')
            continue
        box = boxes[0]
        if box.getTechLayer().getRoutingLevel() > top_level:
            miss(f'pin {name} on {box.getTechLayer().getName()}, above {SIGNAL_TOP_LAYER}')
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distances = {'west': x - die.xMin(), 'east': die.xMax() - x,
                     'south': y - die.yMin(), 'north': die.yMax() - y}
        edge = min(distances, key=distances.get)
        wanted = next((side for side, pattern in PIN_EDGES if re.match(pattern, name)), None)
        if wanted is None:
            miss(f'pin {name} has no side in the plan')
        elif edge != wanted:
            miss(f'pin {name} on the {edge} edge, planned {wanted}')
        elif name.startswith('chk_') and not way_left - 1e-6 <= um(block, x) <= way_right + 1e-6:
            miss(f'pin {name} at x = {um(block, x):.3f} um is not by the cache ways')
        counts[edge] = counts.get(edge, 0) + 1
    note('pins per edge: ' + ', '.join(f'{edge} {count}' for edge, count in sorted(counts.items())))


# Scan chains

drivers = {}


def net_driver(net):
    if net is None:
        return None
    if net.getId() not in drivers:
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = ('pin', iterm)
                break
        for bterm in net.getBTerms():
            if driver is None and bterm.getIoType() == 'INPUT':
                driver = ('port', bterm.getName())
        drivers[net.getId()] = driver
    return drivers[net.getId()]


def trace_source(iterm):
    driver = net_driver(iterm.getNet())
    while driver and driver[0] == 'pin':
        inst = driver[1].getInst()
        master = inst.getMaster().getName()
        if re.match(r'(BUF|INV|HB\d)', master):
            nxt = next(i for i in inst.getITerms() if i.isInputSignal())
        elif master.startswith('ICG'):
            nxt = inst.findITerm('CLK')
        else:
            break
        driver = net_driver(nxt.getNet())
    return driver


def clock_port(inst):
    source = trace_source(inst.findITerm('CLK'))
    return source[1] if source and source[0] == 'port' else ''


def scan_loads(net):
    """Scan inputs (SI of a flop, D of a lockup latch) and output ports
    reached from a net through buffers."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith('SDFH') and pin == 'SI':
            found.append(('flop', inst))
        elif master.startswith('DLL') and pin == 'D':
            found.append(('latch', inst))
        elif re.match(r'(BUF|HB\d)', master):
            out = next(i for i in inst.getITerms() if i.isOutputSignal())
            if out.getNet() is not None:
                found += scan_loads(out.getNet())
    for bterm in net.getBTerms():
        if bterm.getIoType() == 'OUTPUT':
            found.append(('port', bterm.getName()))
    return found


def check_chains(block, chains_file):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith('SDFH')]
    scan_enable = block.findBTerm('scan_en')
    traced = {}
    for index in range(CHAIN_COUNT):
        start = block.findBTerm(f'scan_in[{index}]')
        if start is None or start.getNet() is None:
            miss(f'scan_in[{index}] is missing or unconnected')
            continue
        net = start.getNet()
        members = []
        last_clock = ''
        last_flop = None
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                miss(f'chain {index} branches or stops after {len(members)} flops: {len(loads)} scan loads')
                break
            kind, item = loads[0]
            if kind == 'port':
                if item != f'scan_out[{index}]':
                    miss(f'chain {index} ends at {item}')
                break
            if kind == 'latch':
                members.append(('latch', item.getName(), clock_port(item)))
                net = item.findITerm('Q').getNet()
                continue
            clock = clock_port(item)
            if last_clock and clock != last_clock:
                if not members or members[-1][0] != 'latch' or members[-1][2] != last_clock:
                    miss(f'chain {index} passes from {last_clock} to {clock} at {item.getName()} without a lockup latch')
            members.append(('flop', item.getName(), clock))
            last_clock = clock
            last_flop = item
            net = item.findITerm('QN').getNet()
            if len(members) > len(flops) + 1000:
                miss(f'chain {index} loops')
                break
        flop_clocks = [m[2] for m in members if m[0] == 'flop']
        if flop_clocks and (flop_clocks[0] != 'clk' or flop_clocks[-1] != 'clk'):
            miss(f'chain {index} starts or ends on a {flop_clocks[0]}/{flop_clocks[-1]} flop, not on clk')
        if last_flop is not None:
            source = trace_source(last_flop.findITerm('D'))
            if source and source[0] == 'pin':
                source_inst = source[1].getInst()
                if (re.match(r'(DFF|SDF)', source_inst.getMaster().getName())
                        and clock_port(source_inst) != last_clock):
                    miss(f'chain {index} ends on the synchronizer stage {last_flop.getName()}')
        traced[index] = members

    lengths = [sum(1 for m in members if m[0] == 'flop') for members in traced.values()]
    latches = sum(1 for members in traced.values() for m in members if m[0] == 'latch')
    note(f'chains: {len(traced)}, lengths {sorted(lengths)}, {latches} lockup latches')
    if len(traced) != CHAIN_COUNT:
        miss(f'{len(traced)} chains traced, expected {CHAIN_COUNT}')
    if lengths and (max(lengths) - min(lengths)) > CHAIN_SPREAD * min(lengths):
        miss(f'chain lengths {min(lengths)} to {max(lengths)} differ by more than 1%')
    if sum(lengths) != len(flops):
        miss(f'{sum(lengths)} flops in chains, {len(flops)} scan flops in the design')

    for flop in flops:
        source = trace_source(flop.findITerm('SE'))
        if source != ('port', 'scan_en'):
            miss(f'SE of {flop.getName()} is not driven by scan_en')
            break
    if scan_enable is None:
        miss('no scan_en port')

    # The hand-off file lists the same chains in the same order
    text = open(chains_file).read()
    for index, members in traced.items():
        body = re.search(r'- chain_%d\b(.*?);' % index, text, re.S)
        if body is None:
            miss(f'chain {index} is missing from {chains_file}')
            continue
        listed = re.findall(r'^\s+(\S+) \(', body.group(1), re.M)
        if listed != [m[1] for m in members]:
            miss(f'chain {index} in {chains_file} differs from the netlist')


# Settings and layers

def check_layers(block, config):
    text = open(config).read()
    settings = dict(re.findall(r'^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$', text, re.M))
    for name, wanted in (('MAX_ROUTING_LAYER', SIGNAL_TOP_LAYER),):
        if settings.get(name) != wanted:
            miss(f'{name} is {settings.get(name)!r} in {config}, wanted {wanted}')
    if settings.get('MIN_ROUTING_LAYER') not in ('M1', 'M2'):
        miss(f'MIN_ROUTING_LAYER is {settings.get("MIN_ROUTING_LAYER")!r} in {config}')

    top_level = block.getTech().findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                miss(f'net {net.getName()} is routed on {layer.getName()}')
                break
    for supply in ('VDD', 'VSS'):
        net = block.findNet(supply)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
        note(f'{supply} grid layers: {" ".join(sorted(layers))}')
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                miss(f'{supply} has no straps on {layer}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF of the floorplan as it starts')
    parser.add_argument('--placed', required=True, help='DEF of the placed design')
    parser.add_argument('--chains', required=True, help='scan-chain definition')
    parser.add_argument('--config', required=True, help="the flow's settings")
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    args = parser.parse_args()
    try:
        check_start(read_def(args.start, args.flow_home))
        placed = read_def(args.placed, args.flow_home)
        check_outline(placed)
        ways = check_macros(placed)
        check_pins(placed, ways)
        check_chains(placed, args.chains)
        check_layers(placed, args.config)
    except Exception:
        traceback.print_exc()
        print('FLOORPLAN CHECK ERROR: an input could not be read or checked')
        sys.exit(2)
    if misses:
        print(f'FLOORPLAN CHECK FAIL: {len(misses)} misses')
        sys.exit(1)
    print('FLOORPLAN CHECK PASS')


main()
