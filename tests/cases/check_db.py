"""Builds small databases with one named fault each, for the tests of the final-database checks.

usage: openroad -no_splash -python -exit tests/cases/check_db.py VARIANT OUT.odb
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
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"),
    os.path.join(REPOSITORY, "macros", "therm_sensor", "therm_sensor.lef"),
]

# Die of 200 x 400 reserved-track groups, sensor at its centre
DIE = (38.4, 76.8)
ROW_Y = 2.16


def reserved(k):
    return 0.016 + 0.192 * k


# The two free M7 tracks of group k
def free_first(k):
    return 0.080 + 0.192 * k


def free_second(k):
    return 0.144 + 0.192 * k


VARIANTS = {
    "good": "no fault",
    "small_die": "an SRAM and the sensor on a quarter of the die",
    "slvt": "seven of eleven logic cells SLVT",
    "slvt_physical": "SLVT fill, tap and decap cells, logic cells as in good",
    "unknown_vt": "a logic cell whose master names no threshold voltage",
    "m7_signal": "a signal wire on a reserved M7 track",
    "m7_beside": "a signal wire 0.040 um beside a reserved M7 track",
    "m7_power": "a VDD strap on a reserved M7 track",
    "m7_wide": "a 0.048 um VDD strap midway between reserved M7 tracks, 0.056 um from their wires",
    "m7_via": "a VSS M6-M7 via on a reserved M7 track",
    "m7_fill": "a metal fill shape on a reserved M7 track",
    "keepout": "a filler and a tap cell within 3 um of the sensor",
    "keepout_edge": "a tap cell exactly 3 um from the sensor",
    "no_sensor": "no sensor instance",
    "clocks_balanced": "clk_core and clk_axi registers each through four buffers, the SRAM clock pins through one",
    "clocks_offset": "clk_core registers through four buffers and clk_axi registers through one",
    "clocks_sram_late": "registers through one buffer, the SRAM clock pins through one with the SRAM load",
    "clocks_sram_inputs_open": "clocks_balanced without the SRAM input nets",
    "clocks_ideal": "clock ports wired straight to the registers",
    "blend_ring": "16 blend lanes of three registers, four on each side of the sensor keep-out",
    "blend_far": "blend_ring with one register of a north lane 19.87 um beyond the keep-out",
    "blend_inside": "blend_ring with one register of a west lane inside the keep-out",
    "blend_south": "16 blend lanes, all south of the keep-out and within 16 um of it",
    "blend_fifteen": "blend_ring without lane (0, 3, 3)",
    "blend_unplaced": "blend_ring with one lane register unplaced",
    "supplies": "every supply pin on VDD or VSS",
    "supply_open": "supplies with the VSS pin of logic_3 open",
    "supply_swapped": "supplies with the VDD pin of logic_4 on VSS",
}


def dbu(value):
    return int(round(value * 1000))


def place(block, master_name, name, x, y, db):
    master = db.findMaster(master_name)
    if master is None:
        raise RuntimeError(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("PLACED")
    return inst


def supply_net(block, name, kind):
    net = odb.dbNet_create(block, name)
    net.setSigType(kind)
    net.setSpecial()
    return net, odb.dbSWire_create(net, "ROUTED")


def strap(swire, layer, x, width):
    odb.dbSBox_create(swire, layer, dbu(x - width / 2), 0, dbu(x + width / 2), dbu(DIE[1]), "STRIPE")


def signal_wire(block, tech, name, x, y0, y1):
    """An M6 stub, a via up and an M7 run at x."""
    net = odb.dbNet_create(block, name)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M6"), "ROUTED")
    encoder.addPoint(dbu(x - 1.0), dbu(y0))
    encoder.addPoint(dbu(x), dbu(y0))
    encoder.addTechVia(tech.findVia("VIA67"))
    encoder.addPoint(dbu(x), dbu(y1))
    encoder.end()
    return net


def logic_cells(block, db, variant):
    flavours = ["R"] * 5 + ["L"] * 3 + ["SL"] * 2
    if variant == "slvt":
        flavours = ["SL"] * 7 + ["L"] * 3
    x = 1.08
    for index, flavour in enumerate(flavours):
        place(block, f"INVx1_ASAP7_75t_{flavour}", f"logic_{index}", x, ROW_Y, db)
        x += 1.08
    place(block, "TIEHIx1_ASAP7_75t_R", "tie_high", x, ROW_Y, db)
    if variant == "unknown_vt":
        library = db.findMaster("INVx1_ASAP7_75t_R").getLib()
        master = odb.dbMaster_create(library, "ANDx1_NO_FLAVOUR")
        master.setType("CORE")
        master.setWidth(dbu(0.216))
        master.setHeight(dbu(0.27))
        master.setFrozen()
        place(block, "ANDx1_NO_FLAVOUR", "unknown_flavour", x + 1.08, ROW_Y, db)


def physical_cells(block, db, variant):
    flavour = "SL" if variant == "slvt_physical" else "R"
    count = 20 if variant == "slvt_physical" else 1
    y = ROW_Y + 0.54
    for index in range(count):
        x = 1.08 + 1.62 * index
        place(block, f"TAPCELL_ASAP7_75t_{flavour}", f"TAP_{index}", x, y, db)
        place(block, f"FILLER_ASAP7_75t_{flavour}", f"FILLER_{index}", x + 0.216, y, db)
        place(block, f"DECAPx10_ASAP7_75t_{flavour}", f"DECAP_{index}", x + 0.432, y, db)


def sensor_and_keepout(block, db, variant, origin):
    if variant == "no_sensor":
        return
    sensor = place(block, "therm_sensor", "u_sensor", *origin, db)
    sensor.setPlacementStatus("FIRM")
    box = sensor.getBBox()
    keep = dbu(3.0)
    odb.dbBlockage_create(block, box.xMin() - keep, box.yMin() - keep, box.xMax() + keep, box.yMax() + keep)
    west = origin[0] - 3.0
    if variant == "keepout":
        place(block, "FILLER_ASAP7_75t_R", "FILLER_near", west + 0.1 - 0.108, 30.24, db)
        place(block, "TAPCELL_ASAP7_75t_R", "TAP_near", 15.0, origin[1] - 1.0, db)
    if variant == "keepout_edge":
        place(block, "TAPCELL_ASAP7_75t_R", "TAP_edge", west - 0.108, 30.24, db)


def routing(block, db, variant):
    tech = db.getTech()
    m6, m7 = tech.findLayer("M6"), tech.findLayer("M7")
    x = {"m7_signal": reserved(20), "m7_beside": reserved(20) + 0.040}.get(variant, free_first(20))
    signal_wire(block, tech, "data", x, 5.0, 20.0)

    _, vdd_wire = supply_net(block, "VDD", "POWER")
    _, vss_wire = supply_net(block, "VSS", "GROUND")
    if variant == "m7_power":
        strap(vdd_wire, m7, reserved(30), 0.032)
    elif variant == "m7_wide":
        strap(vdd_wire, m7, (reserved(30) + reserved(31)) / 2, 0.048)
    else:
        strap(vdd_wire, m7, free_second(30), 0.032)
    strap(vss_wire, m7, free_first(31), 0.032)
    odb.dbSBox_create(vss_wire, m6, 0, dbu(10.0 - 0.144), dbu(DIE[0]), dbu(10.0 + 0.144), "STRIPE")
    via_x = reserved(31) if variant == "m7_via" else free_first(31)
    odb.dbSBox_create(vss_wire, tech.findVia("VIA67"), dbu(via_x), dbu(10.0), "STRIPE")
    if variant == "m7_fill":
        odb.dbFill_create(block, False, 0, m7, dbu(reserved(40) - 0.02), dbu(30.0), dbu(reserved(40) + 0.02), dbu(31.0))


def clock_port(block, tech, name, x):
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    bterm = odb.dbBTerm_create(net, name)
    bterm.setIoType("INPUT")
    bterm.setSigType("CLOCK")
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, tech.findLayer("M5"), dbu(x), 0, dbu(x + 0.024), dbu(0.288))
    pin.setPlacementStatus("FIRM")
    return net


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm is None:
        raise RuntimeError(f"{inst.getName()} has no pin {pin}")
    iterm.connect(net)


def clock_tree(block, db, name, x, buffers, sinks, branch_sinks=()):
    """Port, a chain of buffers, and the sinks (instance, clock pin) on the last net; the branch
    sinks on a buffer of their own from the port, or on the port's net when there are no buffers."""
    tech = db.getTech()
    port = clock_port(block, tech, name, x)
    net = port
    for index in range(buffers):
        buffer = place(block, "BUFx4_ASAP7_75t_R", f"clkbuf_{name}_{index}", x, 5.4 + 2.7 * index, db)
        connect(buffer, "A", net)
        net = odb.dbNet_create(block, f"{name}_level{index + 1}")
        net.setSigType("CLOCK")
        connect(buffer, "Y", net)
    for inst, pin in sinks:
        connect(inst, pin, net)
    branch = port
    if branch_sinks and buffers:
        buffer = place(block, "BUFx4_ASAP7_75t_R", f"clkbuf_{name}_branch", x + 1.08, 5.4, db)
        connect(buffer, "A", port)
        branch = odb.dbNet_create(block, f"{name}_branch")
        branch.setSigType("CLOCK")
        connect(buffer, "Y", branch)
    for inst, pin in branch_sinks:
        connect(inst, pin, branch)


def clocks(block, db, variant):
    registers = {}
    for domain, count, y in (("core", 4, 60.48), ("axi", 2, 8.1), ("sens", 1, 24.3)):
        registers[domain] = [place(block, "DFFHQNx1_ASAP7_75t_R", f"{domain}_reg_{index}", 30.24 + 2.16 * index, y, db)
                             for index in range(count)]
    sram = place(block, "fakeregfile_128x64", "u_sram", 0.0, 43.2, db)
    sram.setPlacementStatus("FIRM")
    sensor = block.findInst("u_sensor")

    # The SRAM clock pins hang on a buffer of their own from the clk_core port
    depth = {"clocks_ideal": (0, 0, 0), "clocks_balanced": (4, 4, 1), "clocks_sram_inputs_open": (4, 4, 1),
             "clocks_sram_late": (1, 1, 1)}.get(variant, (4, 1, 1))
    clock_tree(block, db, "clk_core", 19.2, depth[0], [(flop, "CLK") for flop in registers["core"]],
               [(sram, "rclk"), (sram, "wclk")])
    clock_tree(block, db, "clk_axi", 19.68, depth[1], [(flop, "CLK") for flop in registers["axi"]])
    clock_tree(block, db, "clk_sens", 20.16, depth[2], [(flop, "CLK") for flop in registers["sens"]] + [(sensor, "ref_clk")])

    # Two buffers named as the hold repair names its own
    for index in (1, 2):
        place(block, "BUFx2_ASAP7_75t_R", f"hold{index}", 30.24 + 2.16 * index, 57.78, db)

    if variant != "clocks_sram_inputs_open":
        sram_inputs(block, db, registers["core"], sram)


def sram_inputs(block, db, registers, sram):
    """SRAM inputs from three registers, through a buffer and a NAND gate."""
    read_enable = odb.dbNet_create(block, "sram_read_enable")
    connect(registers[0], "QN", read_enable)
    buffer = place(block, "BUFx2_ASAP7_75t_R", "data_buffer", 30.24, 62.1, db)
    connect(buffer, "A", read_enable)
    read_enable = odb.dbNet_create(block, "sram_read_enable_buffered")
    connect(buffer, "Y", read_enable)
    connect(sram, "ren_in", read_enable)
    gate = place(block, "NAND2xp5_ASAP7_75t_R", "data_gate", 32.4, 62.1, db)
    for index, pin in ((1, "A"), (2, "B")):
        net = odb.dbNet_create(block, f"core_reg_{index}_q")
        connect(registers[index], "QN", net)
        connect(gate, pin, net)
    write_enable = odb.dbNet_create(block, "sram_write_enable")
    connect(gate, "Y", write_enable)
    connect(sram, "wen_in", write_enable)


def lane_name(pixel, slot, channel, register):
    return (f"u_pipeline.u_blend.g_lane_pixel\\[{pixel}\\].g_lane_slot\\[{slot}\\].g_lane_channel\\[{channel}\\]"
            f".u_lane.{register}$_DFF_P_")


def lane_origins(variant):
    """Lower left corner of each lane's column of three registers, lane index 4 s + c."""
    if variant == "blend_south":
        return [(9.3 + 1.2 * index, 24.0) for index in range(16)]
    # Keep-out (9.2, 26.4) to (29.2, 50.4); four lanes north, east, south and west of it
    origins = [(11.0 + 4.5 * index, 52.0) for index in range(4)]
    origins += [(31.0, 29.0 + 5.0 * index) for index in range(4)]
    origins += [(11.0 + 4.5 * index, 24.0) for index in range(4)]
    origins += [(6.0, 29.0 + 5.0 * index) for index in range(4)]
    return origins


def blend_lanes(block, db, variant):
    registers = ["high_q\\[0\\]", "low_q\\[0\\]", "low_carry_q"]
    for index, (x, y) in enumerate(lane_origins(variant)):
        slot, channel = divmod(index, 4)
        if variant == "blend_fifteen" and (slot, channel) == (3, 3):
            continue
        for row, register in enumerate(registers):
            name = lane_name(0, slot, channel, register)
            position = (x, y + 0.27 * row)
            if variant == "blend_far" and index == 0 and row == 2:
                position = (20.0, 70.0)
            if variant == "blend_inside" and index == 12 and row == 2:
                position = (10.0, 38.0)
            inst = place(block, "DFFHQNx1_ASAP7_75t_R", name, *position, db)
            if variant == "blend_unplaced" and index == 5 and row == 1:
                inst.setPlacementStatus("UNPLACED")


def supplies(block, variant):
    nets = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in nets:
                continue
            if variant == "supply_open" and inst.getName() == "logic_3" and kind == "GROUND":
                continue
            if variant == "supply_swapped" and inst.getName() == "logic_4" and kind == "POWER":
                iterm.connect(nets["GROUND"])
                continue
            iterm.connect(nets[kind])


def build(variant, path):
    if variant not in VARIANTS:
        raise ValueError(f"unknown variant {variant}; one of {', '.join(VARIANTS)}")
    db = odb.dbDatabase.create()
    for lef in LEFS:
        if not os.path.isfile(lef):
            raise FileNotFoundError(lef)
        odb.read_lef(db, lef)
    tech = db.getTech()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "douai_rop")
    block.setDefUnits(1000)
    width, height = (DIE[0] / 2, DIE[1] / 2) if variant == "small_die" else DIE
    block.setDieArea(odb.Rect(0, 0, dbu(width), dbu(height)))
    block.setCoreArea(odb.Rect(0, 0, dbu(width), dbu(height)))

    sensor_and_keepout(block, db, variant, ((width - 14.0) / 2, (height - 18.0) / 2))
    if variant == "small_die":
        place(block, "fakeregfile_128x64", "u_sram", 0.0, 0.0, db).setPlacementStatus("FIRM")
    logic_cells(block, db, variant)
    physical_cells(block, db, variant)
    routing(block, db, variant)
    if variant.startswith("clocks_"):
        clocks(block, db, variant)
    if variant.startswith("blend_"):
        blend_lanes(block, db, variant)
    if variant.startswith("supp"):
        supplies(block, variant)
    odb.write_db(db, path)
    print(f"check_db: {variant} ({VARIANTS[variant]}) written to {path}")


if __name__ == "__main__":
    try:
        if len(sys.argv) != 3:
            print(__doc__)
            status = 2
        else:
            build(sys.argv[1], sys.argv[2])
            status = 0
    except Exception:
        traceback.print_exc()
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
