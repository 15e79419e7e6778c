"""Excerpt of a sign-off report for the run records.

usage: python3 runs/signoff_excerpt.py build/signoff/NAME/report.json [RUN COMMIT]

Prints the verdict, every check with its status and, for a check that did
not pass, each failing item; then the figures on slack, clocks, power and IR
drop. It writes nothing of its own: the record names the run and commit.
Exits 2 when the report cannot be read or has no verdict or checks.
"""
import json
import re
import sys

FIGURES = re.compile(r"slack|wns|tns|hold|setup|power|_mw|ir_|drop|voltage|skew|latency|insertion|cells|area|drc|antenna")


def main(argv):
    if len(argv) not in (2, 4):
        print(__doc__)
        return 2
    try:
        with open(argv[1]) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR cannot read the report: {error}")
        return 2
    if len(argv) == 4:
        print(f"Run {argv[2]}, commit {argv[3]}: {argv[1]}")
    print(f"verdict: {verdict}")
    if report.get("not_run"):
        print(f"not run: {' '.join(report['not_run'])}")
    print()
    for name, check in checks.items():
        items = check.get("items", [])
        failing = [item for item in items if item.get("status") not in ("pass", "n/a", "na")]
        print(f"{name:12s} {check.get('status', '?'):8s} {len(items) - len(failing)} of {len(items)} items pass"
              f" ({check.get('seconds', 0):.0f} s)")
        for item in failing:
            text = " ".join(str(item.get("text", "")).split())
            print(f"    {item.get('status', '?'):8s} {item.get('name', '?')}: {text[:400]}")
        for note in check.get("notes", []):
            print(f"    note: {' '.join(str(note).split())[:400]}")
    print()
    for name, value in sorted(report.get("figures", {}).items()):
        if FIGURES.search(name):
            print(f"{name} = {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
