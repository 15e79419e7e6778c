"""Holds a placed or routed douai_rop database to the floorplan targets.

usage: openroad -no_splash -python -exit tests/check_floorplan.py FLOORPLAN.odb PLACED.odb [CONFIG.mk]
FLOORPLAN.odb is the database right after the outline is made (2_1_floorplan.odb).
"""
import os
import re
import sys
import traceback

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
TRACK_GROUP_UM = 0.192
RESERVED_FIRST_UM = 0.016
CHANNEL_UM = 5.0
CORRIDOR_UM = 12.0
# SRAMs are placed with their pins on the M4 and M5 tracks (0.048 um pitch),
# so gaps and the north row's edge may differ from the plan by less than a pitch,
# and the corridor's middle by less than four (one for each SRAM west of it).
TRACK_UM = 0.048
KEEPOUT_UM = 3.0
SRAM = "fakeregfile_128x64"
# Both rows upright (the plan, section Macros): R0 with the pins west, MY with
# the pins east, so that the read data pins, lowest on the pin edge, face the
# core. Each row runs west to east MY R0 MY R0 ..., its pairs back to back and
# its pin edges facing across the channels
ORIENTS = ("R0", "MY")
SENSOR = "therm_sensor"
SIGNAL_TOP_LAYER = "M7"
SENSOR_SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5")
NORTH_ROW = ["dep", "dep", "dep", "ptr", "ptr", "ptr", "dep", "dep", "dep"]
SOUTH_ROW = ["col"] * 8
NORTH_ORIENTS = ["MY", "R0"] * 4 + ["MY"]
SOUTH_ORIENTS = ["MY", "R0"] * 4
PIN_EDGES = [("frag_*", "west"), ("l2_*", "east"), ("*", "south")]
SCAN_EXEMPT = re.compile(r"^u_\w*reset_sync\.")
CHAIN_CLOCKS = ["clk_core"] * 14 + ["clk_axi", "clk_sens"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail=""):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {what}{': ' + detail if detail else ''}")


def read(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(shape, outer, margin):
    return (shape[0] >= outer[0] - margin and shape[1] >= outer[1] - margin
            and shape[2] <= outer[2] + margin and shape[3] <= outer[3] + margin)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def instance_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP") or master.isFiller():
            continue
        area += master.getWidth() * master.getHeight()
    return area


def check_outline(report, block, um):
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    group = round(TRACK_GROUP_UM / um)
    report.check(die.xMin() == 0 and die.yMin() == 0, "die origin at (0, 0)", f"({die.xMin() * um}, {die.yMin() * um})")
    report.check(width % group == 0, f"die width on the {TRACK_GROUP_UM} um grid", f"{width * um:.3f} um")
    report.check(height == 2 * width, "die twice as tall as wide", f"{width * um:.3f} x {height * um:.3f} um")


def check_utilization(report, floorplan, placed, um):
    core = floorplan.getCoreArea()
    start = instance_area(floorplan) / (core.dx() * core.dy())
    report.check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at the floorplan",
                 f"{100 * start:.2f}% of the core, target {100 * UTILIZATION:.0f}%")
    core = placed.getCoreArea()
    now = instance_area(placed) / (core.dx() * core.dy())
    print(f"INFO  utilization of the judged database: {100 * now:.2f}% of the core")


def sram_kind(inst):
    match = re.match(r"^u_sram_([a-z]+)\[(\d+)\]", plain(inst.getName()))
    return (match.group(1), int(match.group(2))) if match else (None, None)


def check_row(report, name, insts, kinds, orients, edge_ok, centre, um):
    row = sorted(insts, key=lambda inst: inst.getBBox().xMin())
    found = [sram_kind(inst)[0] for inst in row]
    report.check(found == kinds, f"{name} row holds {len(kinds)} SRAMs in plane order", " ".join(str(k) for k in found))
    found = [inst.getOrient() for inst in row]
    report.check(found == orients, f"{name} row upright, west to east {' '.join(orients)}", " ".join(found))
    report.check(all(edge_ok(inst.getBBox()) for inst in row), f"{name} row flush with the {name} edge")
    channels = []
    for left, right in zip(row, row[1:]):
        gap = right.getBBox().xMin() - left.getBBox().xMax()
        pair = (left.getOrient(), right.getOrient())
        middle = (left.getBBox().xMax() + right.getBBox().xMin()) / 2
        if 0 <= gap * um < TRACK_UM:
            ok, what = pair == ("R0", "MY"), "back edges abut (within one M5 track pitch)"
        elif 0 <= gap * um - CHANNEL_UM < TRACK_UM:
            ok, what = pair == ("MY", "R0"), "pin edges face across a channel"
            channels.append((left.getBBox().xMax(), left.getBBox().yMin(), right.getBBox().xMin(), left.getBBox().yMax()))
        elif 0 <= gap * um - CORRIDOR_UM < TRACK_UM and abs(middle - centre) * um < 4 * TRACK_UM:
            ok, what = pair == ("R0", "MY"), "back edges on the pin corridor"
        else:
            ok, what = False, f"a gap of {gap * um:.3f} um"
        report.check(ok, f"{name} row {plain(left.getName())} | {plain(right.getName())}", f"{what}, {pair[0]} {pair[1]}")
    return channels


def sram_pins_off_track(inst, um):
    """Signal pins whose centre is off the M4 track in y or the M5 track in x
    (both at 0.012 + 0.048 k um); the router had no access to such pins."""
    bbox = inst.getBBox()
    if inst.getOrient() not in ORIENTS:
        return ["orientation " + inst.getOrient()]
    off = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "M4":
                    continue
                x = (box.xMin() + box.xMax()) / 2
                y = (box.yMin() + box.yMax()) / 2
                x = bbox.xMin() + x if inst.getOrient() == "R0" else bbox.xMax() - x
                centre = (x * um, (bbox.yMin() + y) * um)
                if any(abs((c - 0.012) / TRACK_UM - round((c - 0.012) / TRACK_UM)) > 1e-3 for c in centre):
                    off.append(mterm.getName())
    return off


def check_macros(report, block, um):
    core = block.getCoreArea()
    die = block.getDieArea()
    centre_x = (die.xMin() + die.xMax()) / 2
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    report.check(len(srams) == 17, "17 SRAMs", str(len(srams)))
    report.check(all(inst.getOrient() in ORIENTS for inst in srams), "SRAMs upright (R0 or MY)",
                 " ".join(sorted({inst.getOrient() for inst in srams})))
    report.check(all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in srams), "SRAMs fixed")
    north = [inst for inst in srams if sram_kind(inst)[0] in ("ptr", "dep")]
    south = [inst for inst in srams if sram_kind(inst)[0] == "col"]
    channels = check_row(report, "north", north, NORTH_ROW, NORTH_ORIENTS,
                         lambda box: 0 <= (core.yMax() - box.yMax()) * um < TRACK_UM, centre_x, um)
    channels += check_row(report, "south", south, SOUTH_ROW, SOUTH_ORIENTS,
                          lambda box: 0 <= (box.yMin() - core.yMin()) * um < TRACK_UM, centre_x, um)
    off_track = [f"{plain(inst.getName())}/{pin}" for inst in srams for pin in sram_pins_off_track(inst, um)]
    report.check(not off_track, "SRAM signal pin centres on the M4 and M5 tracks",
                 f"{len(off_track)} off, first {off_track[:3]}")
    soft = [rect(b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    covered = [any(b[0] == c[0] and b[1] == c[1] and b[3] == c[3] and 0 <= (c[2] - b[2]) * um < TRACK_UM
                   and abs((b[2] - b[0]) * um - CHANNEL_UM) < 1e-6 for b in soft) for c in channels]
    report.check(all(covered), f"soft blockage over each of {len(channels)} channels",
                 f"{covered.count(False)} without")


def find_sensor(block):
    sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == SENSOR]
    if len(sensors) != 1:
        raise RuntimeError(f"expected one {SENSOR}, found {len(sensors)}")
    return sensors[0]


def supply_boxes(block, layer_names):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                if box.getTechLayer().getName() in layer_names:
                    yield net, box


def check_sensor(report, block, um):
    sensor = find_sensor(block)
    die = block.getDieArea()
    box = sensor.getBBox()
    keep = round(KEEPOUT_UM / um)
    centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    die_centre = ((die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2)
    report.check(abs(centre[0] - die_centre[0]) <= 1 and abs(centre[1] - die_centre[1]) <= 1,
                 "sensor at the die centre", f"({centre[0] * um:.3f}, {centre[1] * um:.3f}) um")
    report.check(sensor.getOrient() == "R0", "sensor R0", sensor.getOrient())
    keepout = (box.xMin() - keep, box.yMin() - keep, box.xMax() + keep, box.yMax() + keep)
    hard = [rect(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    report.check(keepout in hard, "hard blockage over the sensor keep-out",
                 f"{(keepout[2] - keepout[0]) * um:.1f} x {(keepout[3] - keepout[1]) * um:.1f} um")
    intruders = [plain(inst.getName()) for inst in block.getInsts()
              if not inst.getMaster().isBlock() and inst.isPlaced() and overlaps(rect(inst.getBBox()), keepout)]
    report.check(not intruders, "no cell within 3 um of the sensor", ", ".join(intruders[:5]))

    # Supply straps over the sensor: its own M6/M7 grid and one M8 pair
    pair = []
    regular = []
    for net, strap in supply_boxes(block, ("M5", "M6", "M7", "M8")):
        shape = rect(strap)
        if not overlaps(shape, rect(box)):
            continue
        layer = strap.getTechLayer().getName()
        if layer == "M8":
            pair.append((net.getName(), shape))
        elif layer in ("M6", "M7") and inside(shape, rect(box), round(0.1 / um)):
            continue
        else:
            regular.append(f"{net.getName()} {layer}")
    report.check(not regular, "no regular M5-M8 strap over the sensor", ", ".join(regular[:5]))
    report.check(sorted(name for name, _ in pair) == ["VDD", "VSS"], "one dedicated M8 pair over the sensor",
                 ", ".join(name for name, _ in pair))

    # The pair ends on the nearest M9 straps of its net, with no cell beneath it
    m9 = {}
    for net, strap in supply_boxes(block, ("M9",)):
        m9.setdefault(net.getName(), []).append(rect(strap))
    for name, shape in pair:
        west = max((s for s in m9.get(name, []) if s[2] <= box.xMin()), key=lambda s: s[2], default=None)
        east = min((s for s in m9.get(name, []) if s[0] >= box.xMax()), key=lambda s: s[0], default=None)
        report.check(west is not None and east is not None and shape[0] == west[0] and shape[2] == east[2],
                     f"sensor {name} pair strap runs to the nearest {name} M9 straps",
                     f"x {shape[0] * um:.3f}-{shape[2] * um:.3f} um")
        beneath = [plain(inst.getName()) for inst in block.getInsts()
                   if not inst.getMaster().isBlock() and inst.isPlaced() and overlaps(rect(inst.getBBox()), shape)]
        report.check(not beneath, f"no cell under the sensor {name} pair strap", ", ".join(beneath[:5]))


def check_pins(report, block, um):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    corridor = round(CORRIDOR_UM / um) / 2
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = next(side for pattern, side in PIN_EDGES if re.fullmatch(pattern.replace("*", ".*"), name))
        pins = list(bterm.getBPins())
        if not pins or not all(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for pin in pins):
            wrong.append(f"{name} unplaced")
            continue
        shape = pins[0].getBBox()
        at = {"west": shape.xMin() == die.xMin(), "east": shape.xMax() == die.xMax(),
              "south": shape.yMin() == die.yMin() and abs((shape.xMin() + shape.xMax()) / 2 - centre) <= corridor}[edge]
        if not at:
            wrong.append(f"{name} not on the {edge} edge")
    report.check(not wrong, "pins on their edges (south ones within the corridor)", ", ".join(wrong[:5]))
    pins = list(block.findBTerm("clk_core").getBPins())
    offset = (pins[0].getBBox().xMin() + pins[0].getBBox().xMax()) / 2 - centre if pins else None
    report.check(offset is not None and abs(offset) <= round(0.048 / um) and pins[0].getBBox().yMin() == die.yMin(),
                 "clk_core at the south edge centre", "unplaced" if offset is None else f"{offset * um:+.3f} um")


def reserved_tracks(block, um):
    first, step = round(RESERVED_FIRST_UM / um), round(TRACK_GROUP_UM / um)
    return range(first, block.getDieArea().xMax(), step)


def on_reserved(shape, tracks, half):
    first, step = tracks.start, tracks.step
    k = max(0, (shape[0] - first - half) // step)
    x = first + k * step
    while x - half < shape[2]:
        if shape[0] < x + half and x - half < shape[2]:
            return True
        x += step
    return False


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                # The via's own boxes, moved to its origin (dbShape.getViaBoxes
                # needs a vector type that the Python binding does not offer)
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            else:
                yield shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def check_layers(report, db, block, um, config):
    tech = db.getTech()
    m7 = tech.findLayer("M7")
    half = m7.getWidth() // 2
    tracks = reserved_tracks(block, um)
    grid = block.findTrackGrid(m7)
    used = set(grid.getGridX()) if grid else set()
    report.check(grid is not None and not used & set(tracks), "reserved M7 tracks out of the router's grid",
                 f"{len(used & set(tracks))} of {len(tracks)} in the grid")
    obstructed = {(o.getBBox().xMin() + o.getBBox().xMax()) // 2 for o in block.getObstructions()
                  if o.getBBox().getTechLayer() == m7 and o.getBBox().yMin() <= block.getDieArea().yMin()
                  and o.getBBox().yMax() >= block.getDieArea().yMax()}
    report.check(set(tracks) <= obstructed, "reserved M7 tracks obstructed over the full height",
                 f"{len(set(tracks) & obstructed)} of {len(tracks)}")
    power = [f"{net.getName()} at x {box.xMin() * um:.3f}" for net, box in supply_boxes(block, ("M7",))
             if on_reserved(rect(box), tracks, half)]
    report.check(not power, "no supply shape on a reserved M7 track", ", ".join(power[:5]))

    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    sensor = rect(find_sensor(block).getBBox())
    signal_m7, above, over_sensor, routed = [], [], [], 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        for layer, shape in wire_shapes(net):
            if layer is None or layer.getType() != "ROUTING":
                continue
            if layer == m7 and on_reserved(shape, tracks, half):
                signal_m7.append(net.getName())
            if layer.getRoutingLevel() > top:
                above.append(net.getName())
            if layer.getName() in SENSOR_SIGNAL_LAYERS and overlaps(shape, sensor):
                over_sensor.append(net.getName())
    print(f"INFO  {routed} signal nets have wiring")
    report.check(not signal_m7, "no signal wire on a reserved M7 track", ", ".join(sorted(set(signal_m7))[:5]))
    report.check(not above, f"no signal wire above {SIGNAL_TOP_LAYER}", ", ".join(sorted(set(above))[:5]))
    report.check(not over_sensor, "no signal wire over the sensor below M6", ", ".join(sorted(set(over_sensor))[:5]))
    pins_above = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                  for pin in bterm.getBPins() for box in pin.getBoxes()
                  if box.getTechLayer().getRoutingLevel() > top]
    report.check(not pins_above, f"no signal pin above {SIGNAL_TOP_LAYER}", ", ".join(pins_above[:5]))
    supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
    report.check(supply_pins == {"M9"}, "supply pins on M9", " ".join(sorted(supply_pins)))

    settings = dict(re.findall(r"^export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*=\s*(\S+)", open(config).read(), re.M))
    report.check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER and "MIN_ROUTING_LAYER" in settings,
                 "flow routes signals up to M7", f"{settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}")


def check_scan(report, block):
    alarm_path = set()
    sensor = find_sensor(block)
    net = sensor.findITerm("alarm").getNet()
    for _ in range(16):
        following = None
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            outputs = [pin for pin in inst.getITerms() if pin.getIoType() == "OUTPUT" and pin.getNet()]
            if inst.getMaster().getName().startswith("DFF"):
                alarm_path.add(inst.getName())
            if outputs:
                following = outputs[0].getNet()
        if following is None or any(b.getName() == "therm_alarm" for b in net.getBTerms()):
            break
        net = following
    plain_flops = [plain(inst.getName()) for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("DFFHQN")
                   and not SCAN_EXEMPT.match(plain(inst.getName())) and inst.getName() not in alarm_path]
    scan = sum(inst.getMaster().getName().startswith("SDFH") for inst in block.getInsts())
    report.check(not plain_flops and scan > 0, "scan flops everywhere but the reset synchronizers and the alarm path",
                 f"{scan} SDFH; " + ", ".join(plain_flops[:5]))


def single_input_cell(inst):
    master = inst.getMaster()
    inputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT"]
    return len(inputs) == 1 and not master.isSequential() and not master.isBlock()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_port(inst):
    """The clock port behind a register, through clock gates, buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [i for i in net.getITerms() if i.getIoType() == "OUTPUT"]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        if cell.getMaster().getName().startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif single_input_cell(cell):
            net = [i for i in cell.getITerms() if i.getIoType() == "INPUT" and i.getNet() is not None][0].getNet()
        else:
            return None
    return None


def next_in_chain(net, port):
    """The scan flop whose SI the net reaches through buffers and inverters, or the port, or None."""
    seen, frontier = set(), [net]
    for _ in range(8):
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            if any(bterm.getName() == port for bterm in current.getBTerms()):
                return port
            for iterm in current.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                    return inst
                if single_input_cell(inst):
                    following.append(output_net(inst))
        frontier = following
    return None


def check_chains(report, block):
    on_chain = set()
    problems = []
    lengths = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        step = next_in_chain(scan_in.getNet() if scan_in else None, end)
        flops, last = [], None
        while step is not None and step != end and len(flops) <= 100000:
            if step.getName() in on_chain:
                problems.append(f"chain {index} meets {plain(step.getName())} twice")
                break
            on_chain.add(step.getName())
            flops.append(step)
            last = step
            step = next_in_chain(step.findITerm("QN").getNet(), end)
        lengths.append(len(flops))
        if step != end or not flops:
            problems.append(f"chain {index} does not run from scan_in to scan_out")
            continue
        clocks = {clock_port(flop) for flop in flops}
        if clocks != {clock}:
            problems.append(f"chain {index} is clocked by {' '.join(sorted(str(c) for c in clocks))}, not {clock}")
        if re.search(r"_sync\.first_stage", plain(last.getName())):
            problems.append(f"chain {index} ends on the synchronizer stage {plain(last.getName())}")
    scan = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    missing = [plain(name) for name in scan if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, {missing[0]} first")
    report.check(not problems, f"{len(CHAIN_CLOCKS)} scan chains, each in one clock domain, over every scan flop",
                 "; ".join(problems[:4]) if problems else "lengths " + " ".join(map(str, lengths)))


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__)
        return 2
    config = argv[3] if len(argv) == 4 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk")
    if not os.path.isfile(config):
        raise FileNotFoundError(config)
    _, floorplan = read(argv[1])
    db, block = read(argv[2])
    um = 1.0 / block.getDbUnitsPerMicron()
    report = Report()
    check_outline(report, block, um)
    check_utilization(report, floorplan, block, um)
    check_macros(report, block, um)
    check_sensor(report, block, um)
    check_pins(report, block, um)
    check_layers(report, db, block, um, config)
    check_scan(report, block)
    check_chains(report, block)
    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} of the floorplan checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except Exception:
        traceback.print_exc()
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    # OpenROAD's Python drops the exit status of sys.exit
    os._exit(status)
