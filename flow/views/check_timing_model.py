"""Holds the block's Liberty timing model and its minimum-delay view to flat timing of the block
at the same corner.

usage: python3 flow/views/check_timing_model.py MODEL.lib MIN_MODEL.lib FLAT.tsv
MIN_MODEL.lib is the minimum-delay view (flow/views/min_timing_model.tcl), FLAT.tsv is written by
flow/views/flat_timing.tcl. Every setup and hold arc of an input and every clock-to-output arc of
an output must have its flat figure, and the reverse, within the tolerance (the plan, section
Timing model check): the model's clock to output against the latest arrival, the minimum-delay
view's against the earliest. The view's other arcs must be the model's. Clock-to-output tables are
read as a timer reads them: at the load that the constraints give the output, plus the pin's own
capacitance.
"""
import re
import sys
import traceback

# Model less flat, in ps (the plan, section Timing model check)
TOLERANCES_PS = {"setup": (-1.0, 1.0), "hold": (-1.0, 1.0), "clock_to_output": (-1.0, 15.0),
                 "earliest clock_to_output": (-1.0, 15.0)}
# The minimum-delay view's arcs other than clock to output, against the model's, in ps
SAME_PS = 0.001
CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
LAUNCHES = {"rising_edge": "rise", "falling_edge": "fall"}
INSERTIONS = ("min_clock_tree_path", "max_clock_tree_path")


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []


def liberty(path):
    """The library group of a Liberty file: groups, attributes and complex attributes."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+', text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: unexpected end of file")
        position += 1
        return tokens[position - 1]

    def statement():
        name = take()
        token = take()
        if token == ":":
            value = []
            while tokens[position] != ";":
                value.append(take().strip('"'))
            take()
            return name, " ".join(value)
        if token != "(":
            raise ValueError(f"{path}: expected ':' or '(' after {name}, found {token}")
        args = []
        while tokens[position] != ")":
            word = take()
            if word != ",":
                args.append(word.strip('"'))
        take()
        if position < len(tokens) and tokens[position] == ";":
            take()
            return name, args
        if take() != "{":
            raise ValueError(f"{path}: expected '{{' after {name}")
        group = Group(name, args)
        while tokens[position] != "}":
            item = statement()
            if isinstance(item, Group):
                group.groups.append(item)
            else:
                group.attributes.setdefault(item[0], item[1])
        take()
        return group

    root = statement()
    if not isinstance(root, Group) or root.kind != "library" or position != len(tokens):
        raise ValueError(f"{path}: not one library group")
    return root


def numbers(values):
    return [float(value) for value in re.split(r"[\s,]+", " ".join(values).strip()) if value]


def table_at(group, load, path):
    """A delay table's value at the load: scalar, or one axis of output capacitance, linear between points."""
    values = numbers(group.attributes.get("values", []))
    if len(values) == 1 and "index_1" not in group.attributes:
        return values[0]
    axis = numbers(group.attributes.get("index_1", []))
    if len(axis) != len(values) or len(axis) < 2:
        raise ValueError(f"{path}: a table of {len(values)} values on an axis of {len(axis)}")
    index = min(max(1, next((i for i, x in enumerate(axis) if x >= load), len(axis) - 1)), len(axis) - 1)
    x0, x1, y0, y1 = axis[index - 1], axis[index], values[index - 1], values[index]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


def model_arcs(path, loads):
    """{(kind, port, clock port, clock edge, port edge): ps} and the arcs that are not compared."""
    library = liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError(f"{path}: time_unit {library.attributes.get('time_unit')}, not 1ps")
    cap_unit = library.attributes.get("capacitive_load_unit")
    if [word.lower() for word in cap_unit or []] != ["1", "ff"]:
        raise ValueError(f"{path}: capacitive_load_unit {cap_unit}, not (1,fF)")
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    arcs, insertions, others = {}, 0, []
    for pin in pins(cells[0]):
        name = pin.args[0]
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            tables = {group.kind: group for group in timing.groups}
            if kind in CHECKS:
                check, clock_edge = CHECKS[kind]
                for table, data_edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in tables:
                        arcs[(check, name, clock, clock_edge, data_edge)] = table_at(tables[table], 0.0, path)
            elif kind in LAUNCHES:
                if name not in loads:
                    raise ValueError(f"flat timing gives no load for output {name}")
                # A timer adds the output pin's own capacitance, the block's net, to the load
                load = loads[name] + float(pin.attributes.get("capacitance", 0.0))
                for table, output_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in tables:
                        arcs[("clock_to_output", name, clock, LAUNCHES[kind], output_edge)] = \
                            table_at(tables[table], load, path)
            elif kind in INSERTIONS:
                insertions += 1
            else:
                others.append(f"{kind} {clock} -> {name}")
    return arcs, insertions, others


def flat_figures(path):
    figures, loads, clocks, spreads = {}, {}, {}, []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "load" and len(words) == 3:
                    loads[words[1]] = float(words[2])
                elif words[0] == "clock" and len(words) == 3:
                    clocks[words[1]] = words[2]
                elif words[0] in ("setup", "hold") and len(words) == 6:
                    figures[(words[0], words[1], words[2], words[3], words[4])] = float(words[5])
                elif words[0] == "clock_to_output" and len(words) == 7:
                    figures[(words[0], words[1], words[2], words[3], words[4])] = float(words[5])
                    figures[("earliest clock_to_output", *words[1:5])] = float(words[6])
                    spreads.append((float(words[5]) - float(words[6]), words[1]))
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path} line {number}: unread: {line.strip()!r}") from None
    if not figures:
        raise ValueError(f"{path}: no figure")
    # Flat figures name the clock, the model its port
    ported = {}
    for (kind, port, clock, clock_edge, edge), value in figures.items():
        if clock not in clocks:
            raise ValueError(f"{path}: clock {clock} has no port")
        ported[(kind, port, clocks[clock], clock_edge, edge)] = value
    return ported, loads, spreads


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    flat, loads, spreads = flat_figures(argv[3])
    model, insertions, others = model_arcs(argv[1], loads)
    minimum, min_insertions, min_others = model_arcs(argv[2], loads)
    print(f"INFO  {len(model)} model figures, {len(minimum)} minimum-delay view figures, {len(flat)} flat figures; "
          f"{insertions} clock insertion arcs not compared")
    # The view's clock to output is the earliest; its other arcs are the model's
    for key in [key for key in minimum if key[0] == "clock_to_output"]:
        model[("earliest clock_to_output", *key[1:])] = minimum.pop(key)

    failures = 0
    for kind, (low, high) in TOLERANCES_PS.items():
        keys = sorted(key for key in set(model) | set(flat) if key[0] == kind)
        missing = [key for key in keys if key not in model]
        extra = [key for key in keys if key not in flat]
        both = [key for key in keys if key in model and key in flat]
        outside = [key for key in both if not low <= model[key] - flat[key] <= high]
        detail = []
        if both:
            least = min(both, key=lambda key: model[key] - flat[key])
            most = max(both, key=lambda key: model[key] - flat[key])
            detail.append(f"model less flat {model[least] - flat[least]:+.2f} to {model[most] - flat[most]:+.2f} ps")
            worst = max((least, most), key=lambda key: abs(model[key] - flat[key]))
            detail.append(f"worst {' '.join(worst[1:])}: model {model[worst]:.2f}, flat {flat[worst]:.2f}")
        if outside:
            detail.append(f"{len(outside)} outside")
        if missing:
            detail.append(f"{len(missing)} flat figures without an arc, e.g. {' '.join(missing[0][1:])}")
        if extra:
            detail.append(f"{len(extra)} arcs without a flat figure, e.g. {' '.join(extra[0][1:])}")
        passed = bool(both) and not outside and not missing and not extra
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {kind} of {len(both)} port edges within {low:+g} to {high:+g} ps "
              f"of flat timing: {'; '.join(detail) if detail else 'no figure'}")
    checks = {key: value for key, value in model.items() if key[0] in ("setup", "hold")}
    unlike = sorted(key for key in set(checks) | set(minimum)
                    if key not in checks or key not in minimum or abs(checks[key] - minimum[key]) > SAME_PS)
    passed = bool(minimum) and not unlike and min_insertions == insertions
    failures += 0 if passed else 1
    detail = f"{len(unlike)} differ, e.g. {' '.join(unlike[0])}" if unlike else f"{len(minimum)} arcs"
    if min_insertions != insertions:
        detail += f"; {min_insertions} clock insertion arcs, the model {insertions}"
    print(f"{'PASS' if passed else 'FAIL'}  minimum-delay view's setup and hold arcs are the model's: {detail}")
    for name, found in (("model", others), ("minimum-delay view", min_others)):
        if found:
            failures += 1
            print(f"FAIL  {len(found)} arcs of the {name} of a kind that the check does not compare, e.g. {found[0]}")
    if spreads:
        spread, port = max(spreads)
        print(f"INFO  the earliest clock to output is up to {spread:.1f} ps before the latest ({port})")
    print(f"{'FAIL' if failures else 'PASS'}: {failures} of the timing model checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except Exception:
        traceback.print_exc()
        print("FAIL: the timing model check could not run")
        status = 2
    sys.exit(status)
