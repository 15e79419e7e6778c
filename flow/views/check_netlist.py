"""Holds the block's two hand-off netlists to its database: the ports, and every instance with
its master and connections. The netlist without supplies holds every cell with a signal pin and
no supply connection; the one with supplies holds every cell, each supply pin on its net.

usage: openroad -no_splash -python -exit flow/views/check_netlist.py BLOCK.odb BLOCK.v BLOCK.pg.v
"""
import os
import re
import sys
import traceback

import odb

SUPPLY = ("POWER", "GROUND")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail=""):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {what}{': ' + detail if detail else ''}")


def plain(name):
    return name.replace("\\", "")


def statements(path):
    """The netlist's statements, each a list of tokens, escaped names without their backslash."""
    with open(path) as text:
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S))
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise ValueError(f"{path}: statement cut off before endmodule: {' '.join(statement[:8])}")
            yield [token]
        else:
            statement.append(plain(token) if token.startswith("\\") else token)
    if statement:
        raise ValueError(f"{path}: text after the last statement: {' '.join(statement[:8])}")


def expression(tokens, path):
    """A connection: a net, a port bit (name[3]), a concatenation as a list of these, or nothing."""
    if not tokens:
        return None
    if tokens[0] == "{" and tokens[-1] == "}":
        parts, part = [], []
        for token in tokens[1:-1] + [","]:
            if token == ",":
                parts.append(expression(part, path))
                part = []
            else:
                part.append(token)
        return parts
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return f"{tokens[0]}[{tokens[2]}]"
    raise ValueError(f"{path}: unread connection {' '.join(tokens[:12])}")


def bit_pins(pins, master_pins):
    """Connections by bit pin: a bus pin's concatenation runs from its highest bit to its lowest.
    The writer's placeholder nets for open bits (_NC1 and on) count as no connection."""
    bits = {}
    for pin, value in pins.items():
        if isinstance(value, list):
            members = sorted((int(match.group(1)), name) for name in master_pins
                             for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if match)
            if len(members) != len(value):
                bits[pin] = f"{len(value)} bits against {len(members)}"
                continue
            for (_, name), net in zip(reversed(members), value):
                bits[name] = net
        else:
            bits[pin] = value
    return {pin: None if net is None or re.fullmatch(r"_NC\d+", net) else net for pin, net in bits.items()}


def read_netlist(path):
    """(module name, {port: (direction, width)}, {instance: (master, {pin: net})}, assignments)."""
    module, ports, instances, assigns = None, {}, {}, 0
    for words in statements(path):
        if not words:
            continue
        head = words[0]
        if head == "module":
            if module is not None:
                raise ValueError(f"{path}: more than one module")
            module = words[1]
        elif head == "endmodule":
            continue
        elif head in ("input", "output", "inout"):
            width, names = 1, words[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width, names = abs(high - low) + 1, names[5:]
            for name in names:
                if name != ",":
                    ports[name] = (head, width)
        elif head in ("wire", "supply0", "supply1"):
            continue
        elif head == "assign":
            assigns += 1
        elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
            master, name = words[0], words[1]
            if name in instances:
                raise ValueError(f"{path}: instance {name} twice")
            pins = {}
            body, depth, pin, value = words[3:-1], 0, None, []
            for token in body + [","]:
                if depth == 0 and token == ",":
                    if pin is not None:
                        pins[pin] = expression(value[1:-1], path)
                    pin, value = None, []
                elif depth == 0 and token == "." and pin is None:
                    pin = ""
                elif pin == "":
                    pin = token
                else:
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    value.append(token)
            instances[name] = (master, pins)
        else:
            raise ValueError(f"{path}: unread statement: {' '.join(words[:8])}")
    if module is None:
        raise ValueError(f"{path}: no module")
    return module, ports, instances, assigns


def database_ports(block):
    ports = {}
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[bterm.getIoType()]
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        count = ports.get(base, (direction, 0))[1]
        ports[base] = (direction, count + 1)
    return ports


def database_instances(block):
    """{instance: (master, {pin: net}, {supply pin: net}, has a signal pin)}"""
    found = {}
    for inst in block.getInsts():
        signal, supply = {}, {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            (supply if mterm.getSigType() in SUPPLY else signal)[mterm.getName()] = plain(net.getName()) if net else None
        has_signal = any(mterm.getSigType() not in SUPPLY for mterm in inst.getMaster().getMTerms())
        found[plain(inst.getName())] = (inst.getMaster().getName(), signal, supply, has_signal)
    return found


def compare_instances(report, label, path, expected, instances, with_supply):
    missing = sorted(set(expected) - set(instances))
    extra = sorted(set(instances) - set(expected))
    report.check(not missing and not extra, f"{label}: the database's {len(expected)} instances",
                 f"{len(missing)} missing (e.g. {', '.join(missing[:3])}), {len(extra)} not in the database "
                 f"(e.g. {', '.join(extra[:3])})" if missing or extra else "")
    masters, wrong, supplies = [], [], []
    for name in sorted(set(expected) & set(instances)):
        master, signal, supply, _ = expected[name]
        written_master, pins = instances[name]
        if written_master != master:
            masters.append(f"{name} is {written_master}, not {master}")
        pins = bit_pins(pins, set(signal) | set(supply))
        written = {pin: net for pin, net in pins.items() if pin not in supply}
        if {pin: net for pin, net in signal.items() if net} != {pin: net for pin, net in written.items() if net}:
            wrong.append(name)
        written_supply = {pin: net for pin, net in pins.items() if pin in supply}
        if with_supply and written_supply != supply:
            supplies.append(f"{name} {written_supply}")
        if not with_supply and written_supply:
            supplies.append(f"{name} {written_supply}")
    report.check(not masters, f"{label}: masters as the database's", "; ".join(masters[:3]))
    report.check(not wrong, f"{label}: signal connections as the database's",
                 f"{len(wrong)} instances differ, e.g. {', '.join(wrong[:3])}" if wrong else "")
    report.check(not supplies, f"{label}: " + ("every supply pin on its database net" if with_supply else "no supply connection"),
                 f"{len(supplies)} instances, e.g. {'; '.join(supplies[:3])}" if supplies else "")


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    for path in argv[1:]:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, argv[1])
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{argv[1]} holds no block")
    block = db.getChip().getBlock()
    ports = database_ports(block)
    supply_ports = {plain(bterm.getName()) for bterm in block.getBTerms() if bterm.getSigType() in SUPPLY}
    everything = database_instances(block)
    report = Report()

    for label, path, with_supply in (("netlist", argv[2], False), ("netlist with supplies", argv[3], True)):
        module, written_ports, instances, assigns = read_netlist(path)
        print(f"INFO  {path}: {len(written_ports)} ports, {len(instances)} instances, {assigns} assignments")
        report.check(module == block.getName(), f"{label}: module {block.getName()}", module)
        expected_ports = {name: kind for name, kind in ports.items() if with_supply or name not in supply_ports}
        differ = sorted(name for name in set(expected_ports) | set(written_ports)
                        if expected_ports.get(name) != written_ports.get(name))
        report.check(not differ, f"{label}: the database's {len(expected_ports)} ports, directions and widths",
                     ", ".join(f"{name} {written_ports.get(name)} against {expected_ports.get(name)}" for name in differ[:4]))
        expected = {name: entry for name, entry in everything.items() if with_supply or entry[3]}
        compare_instances(report, label, path, expected, instances, with_supply)

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} of the netlist checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except Exception:
        traceback.print_exc()
        print("FAIL: the netlist check could not run")
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    # OpenROAD's Python drops the exit status of sys.exit
    os._exit(status)
