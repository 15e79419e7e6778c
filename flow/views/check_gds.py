"""Holds the block's GDS to its database: one top cell of the block's name, and each SRAM and the
sensor placed as an empty cell of its LEF macro's name, which the chip fills with the owner's layout.

usage: openroad -no_splash -python -exit flow/views/check_gds.py BLOCK.odb BLOCK.gds
"""
import os
import sys
import traceback

import klayout.db as kdb
import odb

# DEF orientation as KLayout's rotation in quarter turns and mirror about the x axis, applied first
ORIENTS = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
           "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True)}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail=""):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {what}{': ' + detail if detail else ''}")


def read(odb_path, gds_path):
    for path in (odb_path, gds_path):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{odb_path} holds no block")
    layout = kdb.Layout()
    layout.read(gds_path)
    return db.getChip().getBlock(), layout


def expected_placements(block):
    """{master: {(rotation, mirror, x, y) in database units: instance name}} of the macros."""
    placements = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if not inst.isPlaced():
            raise RuntimeError(f"macro {inst.getName()} is not placed")
        rotation, mirror = ORIENTS[inst.getOrient()]
        x, y = inst.getOrigin()
        placements.setdefault(master.getName(), {})[(rotation, mirror, x, y)] = inst.getName()
    if not placements:
        raise RuntimeError("the database has no macro")
    return placements


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    block, layout = read(argv[1], argv[2])
    report = Report()
    scale = layout.dbu * block.getDbUnitsPerMicron()

    tops = [cell.name for cell in layout.top_cells()]
    report.check(tops == [block.getName()], f"one top cell, {block.getName()}", ", ".join(tops))
    top = layout.cell(block.getName())
    if top is None:
        print("FAIL: the GDS has no cell of the block's name")
        return 1

    placements = expected_placements(block)
    for master, expected in sorted(placements.items()):
        cell = layout.cell(master)
        similar = sorted(other.name for other in layout.each_cell()
                         if other.name != master and other.name.startswith(master))
        report.check(cell is not None and not similar, f"cell {master} by the LEF macro's name",
                     "missing" if cell is None else f"also {', '.join(similar)}" if similar else "")
        if cell is None:
            continue
        found = {}
        for instance in top.each_inst():
            if instance.cell_index != cell.cell_index():
                continue
            trans = instance.cplx_trans
            if instance.is_regular_array() or abs(trans.mag - 1) > 1e-9 or trans.angle % 90:
                key = "an array or a scaled or skewed reference"
            else:
                key = (int(round(trans.angle / 90)) % 4, trans.is_mirror(),
                       round(trans.disp.x * scale), round(trans.disp.y * scale))
            found[key] = found.get(key, 0) + 1
        unexpected = sorted(str(key) for key in found if key not in expected or found[key] != 1)
        missing = sorted(name for key, name in expected.items() if key not in found)
        report.check(not unexpected and not missing,
                     f"{len(expected)} {master} placed as the database's macros, each once",
                     f"missing or moved {', '.join(missing[:4])}; other placements {', '.join(unexpected[:4])}"
                     if unexpected or missing else "")
        contents = cell.bbox()
        report.check(cell.child_cells() == 0 and contents.empty(), f"{master} empty, for the owner's layout",
                     f"{cell.child_cells()} child cells, shapes within {contents}" if not contents.empty() or cell.child_cells() else "")

    die = block.getDieArea()
    outline = kdb.Box(round(die.xMin() / scale), round(die.yMin() / scale), round(die.xMax() / scale), round(die.yMax() / scale))
    extent = top.bbox()
    report.check(outline.contains(extent.p1) and outline.contains(extent.p2), "every shape inside the die",
                 f"shapes within {extent.to_dtype(layout.dbu)} um, die {outline.to_dtype(layout.dbu)} um")

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} of the GDS checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except Exception:
        traceback.print_exc()
        print("FAIL: the GDS check could not run")
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    # OpenROAD's Python drops the exit status of sys.exit
    os._exit(status)
