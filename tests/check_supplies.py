"""Supply connections of a placed or routed block: every supply pin of every instance on the
block's power or ground net of its own kind, and both nets with straps.

usage: openroad -no_splash -python -exit tests/check_supplies.py PLACED.odb

Exit 0 when every check passes, 1 when one fails, 2 when the check cannot run.
"""
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, plain, read  # noqa: E402

SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    _, block = read(argv[1])
    report = Report()

    # Supply nets and their straps
    for kind, name in SUPPLY_NETS.items():
        net = block.findNet(name)
        if net is None:
            report.check(False, f"{name} net present")
            continue
        boxes = sum(len(swire.getWires()) for swire in net.getSWires())
        report.check(net.getSigType() == kind and net.isSpecial(), f"{name} is a special {kind.lower()} net",
                     f"{net.getSigType()}, special {net.isSpecial()}")
        report.check(boxes > 0, f"{name} has straps", f"{boxes} shapes")

    # Supply pins
    pins = 0
    open_pins = []
    wrong_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in SUPPLY_NETS:
                continue
            pins += 1
            net = iterm.getNet()
            label = f"{plain(inst.getName())}/{iterm.getMTerm().getName()}"
            if net is None:
                open_pins.append(label)
            elif net.getName() != SUPPLY_NETS[kind]:
                wrong_pins.append(f"{label} on {net.getName()}")
    if pins == 0:
        print("ERROR  no instance has a supply pin")
        print("FAIL: the check could not run")
        return 2
    print(f"INFO  {pins} supply pins on {block.getInsts().__len__()} instances")
    report.check(not open_pins, "every supply pin connected",
                 f"{len(open_pins)} open" + (f", first {open_pins[0]}" if open_pins else ""))
    report.check(not wrong_pins, "every supply pin on the net of its kind",
                 f"{len(wrong_pins)} on another net" + (f", first {wrong_pins[0]}" if wrong_pins else ""))
    print(f"{'FAIL' if report.failures else 'PASS'}: supply check, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except Exception:
        traceback.print_exc()
        print("FAIL: the check could not run")
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    # OpenROAD's Python drops the exit status of sys.exit
    os._exit(status)
