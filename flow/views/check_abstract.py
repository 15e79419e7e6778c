"""Holds the block's LEF abstract to the plan and to its routed database.

usage: openroad -no_splash -python -exit flow/views/check_abstract.py BLOCK.odb ABSTRACT.lef
"""
import os
import re
import sys
import traceback

import klayout.db as kdb
import odb

# Outline fixed at RTL freeze (the plan, section Outline)
OUTLINE_UM = (139.200, 278.400)

# Chip's reserved M7 tracks on the kit's M7 grid (the plan, section Reserved M7 tracks)
RESERVED_LAYER = "M7"
KIT_FIRST_UM = 0.016
KIT_PITCH_UM = 0.064
RESERVED_STEP_UM = 0.192

# Layers obstructed over the whole outline but for pin clearances
COVERED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M8")
SUPPLY_PIN_LAYER = "M9"

# Sensor at the centre with no cell within 3 um and no signal below M6 (the plan, section Sensor)
SENSOR = "therm_sensor"
KEEPOUT_UM = 3.0
KEEPOUT_SIZE_UM = (20.0, 24.0)
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")

# Pin edges (the plan, section Pins)
EDGES = [
    (r"frag_(valid|ready|data\[\d+\])", "west"),
    (r"l2_\w+(\[\d+\])?", "east"),
    (r"s_axi_\w+(\[\d+\])?", "south"),
    (r"therm_alarm", "south"),
    (r"(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])", "south"),
    (r"clk_(core|axi|sens)", "south"),
    (r"rst_(core|axi|sens)_n", "south"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail=""):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {what}{': ' + detail if detail else ''}")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def microns(values, um):
    return ", ".join(f"{value * um:.3f}" for value in values)


def region(rects):
    shapes = kdb.Region()
    for box in rects:
        shapes.insert(kdb.Box(*box))
    shapes.merge()
    return shapes


def read(odb_path, lef_path):
    for path in (odb_path, lef_path):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{odb_path} holds no block")
    block = db.getChip().getBlock()
    # The LEF reader ends the process on a file that it cannot parse, so a cut file is caught here
    with open(lef_path) as text:
        words = text.read().split()
    if words[-2:] != ["END", "LIBRARY"] or words.count("MACRO") != 1:
        raise RuntimeError(f"{lef_path} is no complete LEF of one macro")
    lib = odb.read_lef(db, lef_path)
    if lib is None:
        raise RuntimeError(f"{lef_path} could not be read")
    masters = [master for master in lib.getMasters()]
    if len(masters) != 1 or masters[0].getName() != block.getName():
        raise RuntimeError(f"{lef_path} holds {[m.getName() for m in masters]}, not the one macro {block.getName()}")
    return db, block, masters[0]


def master_shapes(master):
    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(rect(box))
    pins = {}
    for mterm in master.getMTerms():
        shapes = pins.setdefault(mterm.getName(), [])
        for mpin in mterm.getMPins():
            shapes += [(box.getTechLayer().getName(), rect(box)) for box in mpin.getGeometry()]
    return obstructions, pins


def check_outline(report, block, master, obstructions, pins, um):
    die = rect(block.getDieArea())
    size = (master.getWidth(), master.getHeight())
    fixed = tuple(round(value / um) for value in OUTLINE_UM)
    report.check(size == fixed, f"size exactly {OUTLINE_UM[0]:.3f} x {OUTLINE_UM[1]:.3f} um",
                 f"{size[0] * um:.3f} x {size[1] * um:.3f} um")
    report.check(die == (0, 0) + fixed, "database die (0, 0) to the fixed outline", f"({microns(die, um)}) um")
    outline = (0, 0) + size
    outside = [f"{layer} obstruction to ({microns(box, um)})"
               for layer, boxes in obstructions.items() for box in boxes
               if box[0] < 0 or box[1] < 0 or box[2] > outline[2] or box[3] > outline[3]]
    outside += [f"pin {name} on {layer} to ({microns(box, um)})"
                for name, shapes in pins.items() for layer, box in shapes
                if box[0] < 0 or box[1] < 0 or box[2] > outline[2] or box[3] > outline[3]]
    report.check(not outside, "every obstruction and pin inside the outline",
                 f"{len(outside)} outside, e.g. {'; '.join(outside[:4])}" if outside else "")


def edge_of(name):
    for pattern, edge in EDGES:
        if re.fullmatch(pattern, name):
            return edge
    return None


def check_pins(report, block, master, pins, um):
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    missing = sorted(set(ports) - set(mterms))
    extra = sorted(set(mterms) - set(ports))
    empty = sorted(name for name in mterms if not pins[name])
    report.check(not missing and not extra and not empty, f"every one of the {len(ports)} ports has a pin with a shape",
                 f"missing {missing[:5]}, not ports {extra[:5]}, without shape {empty[:5]}" if missing or extra or empty else "")
    wrong = [name for name in set(ports) & set(mterms)
             if (ports[name].getIoType(), ports[name].getSigType()) != (mterms[name].getIoType(), mterms[name].getSigType())]
    report.check(not wrong, "pin directions and uses as the ports'", ", ".join(sorted(wrong)[:5]))
    moved = []
    for name in sorted(set(ports) & set(mterms)):
        placed = sorted((box.getTechLayer().getName(), rect(box)) for bpin in ports[name].getBPins() for box in bpin.getBoxes())
        if placed != sorted(pins[name]):
            moved.append(name)
    report.check(not moved, "pin shapes as placed in the database", ", ".join(moved[:5]))
    supply = sorted({layer for name, mterm in mterms.items() if mterm.getSigType() in ("POWER", "GROUND")
                     for layer, _ in pins.get(name, [])})
    report.check(supply == [SUPPLY_PIN_LAYER], f"supply pins on {SUPPLY_PIN_LAYER} alone", " ".join(supply))

    # Each signal pin reaches its edge of the outline
    width, height = master.getWidth(), master.getHeight()
    reaches = {"west": lambda box: box[0] == 0, "east": lambda box: box[2] == width, "south": lambda box: box[1] == 0}
    counts = {"west": 0, "east": 0, "south": 0}
    strays = []
    for name, mterm in sorted(mterms.items()):
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = edge_of(name)
        if edge is None:
            strays.append(f"{name} belongs to no edge")
        elif not pins[name] or not all(reaches[edge](box) for _, box in pins[name]):
            strays.append(f"{name} not on the {edge} edge")
        else:
            counts[edge] += 1
    report.check(not strays, f"signal pins on their edges: {counts['west']} west, {counts['east']} east, "
                 f"{counts['south']} south", f"{len(strays)} astray, e.g. {'; '.join(strays[:4])}" if strays else "")


def check_covered(report, db, master, obstructions, pins, um):
    """Each covered layer is obstructed over the outline, open only within a pin's clearance, and no
    obstruction lies on a pin of its layer."""
    outline = kdb.Region(kdb.Box(0, 0, master.getWidth(), master.getHeight()))
    tech = db.getTech()
    for layer_name in COVERED_LAYERS:
        layer = tech.findLayer(layer_name)
        if layer is None:
            report.check(False, f"{layer_name} obstructed", "no such layer in the technology")
            continue
        blocked = region(obstructions.get(layer_name, []))
        pin_rects = [box for shapes in pins.values() for on, box in shapes if on == layer_name]
        # An obstruction is wide, so the chip's wire on a pin keeps the spacing that a wide shape asks for
        clearance = max(layer.getSpacing(), layer.getSpacing(master.getWidth(), master.getHeight()))
        near_pins = region([(box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance)
                            for box in pin_rects])
        opening = outline - blocked - near_pins
        on_pins = blocked & region(pin_rects)
        detail = []
        if not opening.is_empty():
            box = opening.bbox()
            detail.append(f"{opening.count()} openings away from pins, within ({microns((box.left, box.bottom, box.right, box.top), um)})")
        if not on_pins.is_empty():
            detail.append(f"{on_pins.count()} obstructions over pins")
        report.check(not detail, f"{layer_name} obstructed over the outline, open only within "
                     f"{clearance * um:.3f} um of its {len(pin_rects)} pin shapes", "; ".join(detail))


def m7_tracks(block, um):
    """The kit's M7 track centres across the die, and those that the database's routing grid leaves out."""
    die = block.getDieArea()
    first = die.xMin() + round(KIT_FIRST_UM / um)
    kit = set(range(first, die.xMax(), round(KIT_PITCH_UM / um)))
    layer = block.getTech().findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise RuntimeError(f"the database has no {RESERVED_LAYER} track grid")
    routed = set(grid.getGridX())
    return kit, routed


def track_cover(layer, kit, shapes, height):
    """Kit tracks that a minimum-width wire can take over the full height, and those that it can take
    nowhere. A shape blocks a track where the wire would come within the spacing that the shape's
    width asks for, since the kit's LEF sets USEMINSPACING OBS OFF."""
    half = layer.getWidth() // 2
    ordered = sorted(kit)
    pitch = min(b - a for a, b in zip(ordered, ordered[1:]))
    first = ordered[0]
    spans = {}
    for box in shapes:
        reach = half + layer.getSpacing(max(layer.getWidth(), min(box[2] - box[0], box[3] - box[1])),
                                        min(height, box[3] - box[1]))
        low = first + max(0, (box[0] - reach - first) // pitch) * pitch
        for x in range(low, box[2] + reach + 1, pitch):
            if box[0] - reach < x < box[2] + reach and x in kit:
                spans.setdefault(x, []).append((box[1], box[3]))
    free = kit - set(spans)
    blocked = set()
    for x, pieces in spans.items():
        reached = 0
        for low, high in sorted(pieces):
            if low > reached:
                break
            reached = max(reached, high)
        if reached >= height:
            blocked.add(x)
    return free, blocked


def check_reserved_tracks(report, db, block, master, obstructions, pins, um):
    layer = db.getTech().findLayer(RESERVED_LAYER)
    kit, routed = m7_tracks(block, um)
    reserved_db = kit - routed
    off_grid = sorted(routed - kit)
    planned = set(range(min(kit), block.getDieArea().xMax(), round(RESERVED_STEP_UM / um)))
    report.check(not off_grid and reserved_db == planned,
                 f"database's {RESERVED_LAYER} routing grid leaves out exactly the {len(planned)} tracks "
                 f"x = {KIT_FIRST_UM} + {RESERVED_STEP_UM} k um, one in three",
                 "" if not off_grid and reserved_db == planned else
                 f"{len(off_grid)} grid lines off the kit's grid, {len(reserved_db - planned)} other tracks left out, "
                 f"{len(planned - reserved_db)} reserved tracks in the grid")

    shapes = list(obstructions.get(RESERVED_LAYER, []))
    shapes += [box for boxes in pins.values() for on, box in boxes if on == RESERVED_LAYER]
    free, blocked = track_cover(layer, kit, shapes, master.getHeight())
    blocked_reserved = sorted(reserved_db - free)
    open_other = sorted(kit - reserved_db - blocked)
    detail = []
    if blocked_reserved:
        detail.append(f"{len(blocked_reserved)} reserved tracks blocked, e.g. x {', '.join(f'{x * um:.3f}' for x in blocked_reserved[:4])}")
    if open_other:
        detail.append(f"{len(open_other)} other tracks free over part or all of the height, e.g. x "
                      f"{', '.join(f'{x * um:.3f}' for x in open_other[:4])}")
    report.check(not detail, f"free {RESERVED_LAYER} tracks of the abstract: {len(free)} of {len(kit)}, "
                 f"the database's {len(reserved_db)} reserved ones; the other {len(blocked)} obstructed over the full height",
                 "; ".join(detail))


def check_keepout(report, block, obstructions, um):
    sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == SENSOR]
    if len(sensors) != 1:
        report.check(False, "one sensor", f"{len(sensors)} {SENSOR} instances")
        return
    sensor = sensors[0]
    margin = round(KEEPOUT_UM / um)
    box = rect(sensor.getBBox())
    keepout = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    die = rect(block.getDieArea())
    size = (keepout[2] - keepout[0], keepout[3] - keepout[1])
    centred = (keepout[0] + keepout[2] == die[0] + die[2]) and (keepout[1] + keepout[3] == die[1] + die[3])
    report.check(size == tuple(round(value / um) for value in KEEPOUT_SIZE_UM) and centred,
                 f"sensor keep-out ({microns(keepout, um)}) um, {KEEPOUT_SIZE_UM[0]:g} x {KEEPOUT_SIZE_UM[1]:g} um "
                 "at the centre of the outline", f"{size[0] * um:.3f} x {size[1] * um:.3f} um, "
                 f"{'centred' if centred else 'off centre'}")
    hard = [rect(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    report.check(keepout in hard, "database's hard placement blockage is the keep-out",
                 f"{len(hard)} hard blockages, none equal to it" if keepout not in hard else "")
    layers = sorted({obstruction.getTechLayer().getName() for obstruction in sensor.getMaster().getObstructions()})
    missing = [layer for layer in KEEPOUT_LAYERS if keepout not in obstructions.get(layer, [])]
    report.check(layers == list(KEEPOUT_LAYERS) and not missing,
                 f"keep-out obstructed as one rectangle on {' '.join(KEEPOUT_LAYERS)}, the layers that the sensor obstructs",
                 f"sensor obstructs {' '.join(layers)}; missing on {' '.join(missing)}"
                 if missing or layers != list(KEEPOUT_LAYERS) else "")


def check_grid(report, block, obstructions, pins, um):
    """Every power grid shape lies under an obstruction or a pin of its own net."""
    by_layer = {layer: region(boxes) for layer, boxes in obstructions.items()}
    uncovered = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        grid = {}
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    grid.setdefault(box.getTechLayer().getName(), []).append(rect(box))
        own = {}
        for layer, box in pins.get(net.getName(), []):
            own.setdefault(layer, []).append(box)
        for layer, boxes in sorted(grid.items()):
            left = region(boxes) - by_layer.get(layer, kdb.Region()) - region(own.get(layer, []))
            if not left.is_empty():
                box = left.bbox()
                uncovered.append(f"{net.getName()} {layer} {left.count()} pieces within "
                                 f"({microns((box.left, box.bottom, box.right, box.top), um)})")
    report.check(not uncovered, "every power grid shape under an obstruction or its own pin",
                 "; ".join(uncovered[:4]))


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    db, block, master = read(argv[1], argv[2])
    um = 1.0 / block.getDbUnitsPerMicron()
    obstructions, pins = master_shapes(master)
    report = Report()
    check_outline(report, block, master, obstructions, pins, um)
    check_pins(report, block, master, pins, um)
    check_covered(report, db, master, obstructions, pins, um)
    check_reserved_tracks(report, db, block, master, obstructions, pins, um)
    check_keepout(report, block, obstructions, um)
    check_grid(report, block, obstructions, pins, um)
    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} of the abstract checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except Exception:
        traceback.print_exc()
        print("FAIL: the abstract check could not run")
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    # OpenROAD's Python drops the exit status of sys.exit
    os._exit(status)
