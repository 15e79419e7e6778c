"""The floorplan check holds both SRAM rows upright (R0 and MY), as the flow places them, and fails on
a north row mirrored about the x axis (MX and R180), with its pins and channels still on the grid.

The test databases (tests/cases/floorplan_db.tcl) hold the block's outline, SRAMs and sensor, placed by
the flow's macro placement, and nothing else; the check's other groups fail on them and are not judged here.
"""
import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(args, environment=None):
    return subprocess.run(["openroad", "-no_splash", *args], cwd=ROOT, capture_output=True, text=True,
                          timeout=300, env={**os.environ, **(environment or {})})


def macro_lines(output):
    """The check's lines on the SRAMs: their count, orientation, rows, pins and channels."""
    return [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))
            and ("SRAM" in line or " row " in line or "channels" in line)]


@pytest.fixture
def check(tmp_path):
    def judge(variant):
        database = tmp_path / f"{variant}.odb"
        built = run(["-exit", "tests/cases/floorplan_db.tcl"],
                    {"FLOORPLAN_CASE": variant, "FLOORPLAN_CASE_ODB": str(database)})
        assert built.returncode == 0, built.stdout + built.stderr
        return run(["-python", "-exit", "tests/check_floorplan.py", str(database), str(database), "flow/config.mk"])
    return judge


def test_upright_rows_pass(check):
    result = check("upright")
    lines = macro_lines(result.stdout)
    assert len(lines) == 26, result.stdout
    assert all(line.startswith("PASS") for line in lines), "\n".join(lines)
    assert "PASS  SRAMs upright (R0 or MY): MY R0" in lines
    assert "PASS  north row upright, west to east MY R0 MY R0 MY R0 MY R0 MY: MY R0 MY R0 MY R0 MY R0 MY" in lines
    assert "PASS  south row upright, west to east MY R0 MY R0 MY R0 MY R0: MY R0 MY R0 MY R0 MY R0" in lines


def test_mirrored_north_row_fails(check):
    result = check("north_mirrored")
    assert result.returncode == 1, result.stdout + result.stderr
    lines = macro_lines(result.stdout)
    failed = [line for line in lines if line.startswith("FAIL")]
    assert "FAIL  SRAMs upright (R0 or MY): MX MY R0 R180" in failed
    assert ("FAIL  north row upright, west to east MY R0 MY R0 MY R0 MY R0 MY: R180 MX R180 MX R180 MX R180 MX R180"
            in failed)
    assert "FAIL  north row u_sram_dep[1].u_macro | u_sram_dep[2].u_macro: back edges abut " \
           "(within one M5 track pitch), MX R180" in failed
    assert any(line.startswith("FAIL  SRAM signal pin centres on the M4 and M5 tracks: 9 off") for line in failed)
    # Only the north row is judged wrong: the orientations of all SRAMs and of the north row, its 8
    # neighbour pairs, and its pins (off track for an orientation other than R0 or MY); the south
    # row, the plane order, the edges and the channels pass
    assert len(failed) == 11, "\n".join(failed)
    assert not [line for line in failed if "south row" in line or "flush" in line or "channels" in line]


def test_missing_database_fails(tmp_path):
    result = run(["-python", "-exit", "tests/check_floorplan.py", str(tmp_path / "none.odb"),
                  str(tmp_path / "none.odb"), "flow/config.mk"])
    assert result.returncode == 2
    assert "FileNotFoundError" in result.stdout + result.stderr
