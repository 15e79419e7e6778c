"""Builds a small database of the block's full outline, for the tests of the hand-off view checks.

usage: openroad -no_splash -python -exit tests/cases/views_db.py VARIANT OUT.odb [OUT.def]
It holds the sensor at the centre with its keep-out, one SRAM, a tap cell and a buffer, one
pin on each edge group, a supply grid from M1 to M9 with its M9 pins, and the routing grid
of the flow's tracks.
"""
import os
import sys
import traceback

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
LEFS = [
    os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"),
    os.path.join(REPOSITORY, "macros", "therm_sensor", "therm_sensor.lef"),
]

DIE_UM = (139.2, 278.4)
SENSOR_UM = (14.0, 18.0)
KEEPOUT_UM = 3.0

VARIANTS = {
    "good": "no fault",
    "reserved_in_grid": "the M7 routing grid holds reserved track 100",
    "keepout_soft": "the sensor's blockage is soft",
    "keepout_small": "the sensor's blockage is 2 um wide",
    "wide_die": "the die is one track group wider than the fixed outline",
}

# Signal pins: name, direction, layer, box in um
PINS = [
    ("frag_valid", "INPUT", "M4", (0.0, 120.012, 0.3, 120.036)),
    ("frag_ready", "OUTPUT", "M4", (0.0, 120.108, 0.3, 120.132)),
    ("l2_req_valid", "OUTPUT", "M4", (138.9, 120.012, 139.2, 120.036)),
    ("l2_fill_data[0]", "INPUT", "M4", (138.9, 120.108, 139.2, 120.132)),
    ("s_axi_awvalid", "INPUT", "M5", (66.0, 0.0, 66.024, 0.3)),
    ("therm_alarm", "OUTPUT", "M5", (66.096, 0.0, 66.12, 0.3)),
    ("test_mode", "INPUT", "M5", (66.192, 0.0, 66.216, 0.3)),
    ("clk_core", "INPUT", "M5", (69.588, 0.0, 69.612, 0.3)),
]


def um(value):
    return int(round(value * 1000))


def build(variant, out, def_out=None):
    db = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(db, lef)
    tech = db.getTech()
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "douai_rop")
    block.setDefUnits(1000)
    width = DIE_UM[0] + (0.192 if variant == "wide_die" else 0.0)
    block.setDieArea(odb.Rect(0, 0, um(width), um(DIE_UM[1])))
    layer = tech.findLayer

    # Routing grids as the flow's tracks; M7 leaves out x = 0.016 + 0.192 k
    for name, offset, pitch in (("M1", 0.009, 0.036), ("M2", 0.009, 0.036), ("M3", 0.009, 0.036),
                                ("M4", 0.009, 0.036), ("M5", 0.012, 0.048), ("M6", 0.012, 0.048)):
        grid = odb.dbTrackGrid.create(block, layer(name))
        grid.addGridPatternX(um(offset), int((width - offset) / pitch) + 1, um(pitch))
    grid = odb.dbTrackGrid.create(block, layer("M7"))
    for offset in (0.080, 0.144):
        grid.addGridPatternX(um(offset), int((width - offset) / 0.192) + 1, um(0.192))
    if variant == "reserved_in_grid":
        grid.addGridPatternX(um(0.016 + 0.192 * 100), 1, um(0.192))
    for name in ("M8", "M9"):
        grid = odb.dbTrackGrid.create(block, layer(name))
        grid.addGridPatternX(um(0.116), int((width - 0.116) / 0.080) + 1, um(0.080))

    # Sensor at the centre, its keep-out a hard blockage
    sensor = odb.dbInst.create(block, db.findMaster("therm_sensor"), "u_sensor")
    x = (width - SENSOR_UM[0]) / 2
    y = (DIE_UM[1] - SENSOR_UM[1]) / 2
    sensor.setOrient("R0")
    sensor.setLocation(um(x), um(y))
    sensor.setPlacementStatus("FIRM")
    grow = 2.0 if variant == "keepout_small" else KEEPOUT_UM
    blockage = odb.dbBlockage_create(block, um(x - grow), um(y - KEEPOUT_UM),
                                     um(x + SENSOR_UM[0] + grow), um(y + SENSOR_UM[1] + KEEPOUT_UM))
    if variant == "keepout_soft":
        blockage.setSoft()

    # One SRAM, upright with its pins east, and two cells
    sram = odb.dbInst.create(block, db.findMaster("fakeregfile_128x64"), "u_sram_col[0]")
    sram.setOrient("MY")
    sram.setLocation(um(20.0), um(0.27))
    sram.setPlacementStatus("FIRM")
    for name, master, at in (("tap_0", "TAPCELL_ASAP7_75t_R", (40.0, 0.27)),
                             ("_000_", "BUFx2_ASAP7_75t_R", (41.0, 0.27))):
        inst = odb.dbInst.create(block, db.findMaster(master), name)
        inst.setLocation(um(at[0]), um(at[1]))
        inst.setPlacementStatus("PLACED")

    # Signal pins
    for name, direction, on, box in PINS:
        net = odb.dbNet.create(block, name)
        bterm = odb.dbBTerm.create(net, name)
        bterm.setIoType(direction)
        bterm.setSigType("SIGNAL")
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer(on), *(um(value) for value in box))
        bpin.setPlacementStatus("PLACED")

    # A buffer from frag_valid to frag_ready, the sensor's clock and alarm on their ports
    for inst, pin, net in (("_000_", "A", "frag_valid"), ("_000_", "Y", "frag_ready"),
                           ("u_sensor", "ref_clk", "clk_core"), ("u_sensor", "alarm", "therm_alarm")):
        block.findInst(inst).findITerm(pin).connect(block.findNet(net))

    # Supply grid, a strap pair on each layer, the M9 straps as pins
    for net_name, use, shift in (("VDD", "POWER", 0.0), ("VSS", "GROUND", 3.84)):
        net = odb.dbNet.create(block, net_name)
        net.setSigType(use)
        net.setSpecial()
        bterm = odb.dbBTerm.create(net, net_name)
        bterm.setIoType("INOUT")
        bterm.setSigType(use)
        swire = odb.dbSWire.create(net, "ROUTED")
        for row in range(4):
            y0 = 0.27 * (2 * row + (1 if use == "GROUND" else 0)) + 0.27
            odb.dbSBox.create(swire, layer("M1"), um(0.0), um(y0 - 0.009), um(width), um(y0 + 0.009), "STRIPE")
            odb.dbSBox.create(swire, layer("M2"), um(0.0), um(y0 - 0.009), um(width), um(y0 + 0.009), "STRIPE")
        for name, x0, strap in (("M5", 10.0, 0.12), ("M6", 30.0, 0.576), ("M8", 50.0, 1.6)):
            odb.dbSBox.create(swire, layer(name), um(x0 + shift), um(1.0), um(x0 + shift + strap), um(277.0), "STRIPE")
        odb.dbSBox.create(swire, layer("M7"), um(49.984 + shift), um(5.0), um(50.016 + shift), um(6.0), "STRIPE")
        bpin = odb.dbBPin.create(bterm)
        for x0 in (24.0, 96.0):
            box = (um(x0 + shift), um(0.0), um(x0 + shift + 1.6), um(DIE_UM[1]))
            odb.dbSBox.create(swire, layer("M9"), *box, "STRIPE")
            odb.dbBox.create(bpin, layer("M9"), *box)
        bpin.setPlacementStatus("FIRM")
        for inst in block.getInsts():
            for iterm in inst.getITerms():
                if iterm.getSigType() == use:
                    iterm.connect(net)

    odb.write_db(db, out)
    if def_out:
        odb.write_def(block, def_out)
    print(f"views_db: {variant} ({VARIANTS[variant]}) written to {out}")


def main(argv):
    if len(argv) not in (3, 4) or argv[1] not in VARIANTS:
        print(__doc__)
        print("variants: " + ", ".join(VARIANTS))
        return 2
    build(*argv[1:])
    return 0


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except Exception:
        traceback.print_exc()
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
