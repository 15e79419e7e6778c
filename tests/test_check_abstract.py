"""The abstract check passes on an abstract written by the views' own scripts and fails on damaged copies."""
import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(*command, env=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, **(env or {})))
    return result.returncode, result.stdout + result.stderr


def build(folder, variant):
    """A database of the variant and its abstract, by write_abstract.tcl and abstract_lef.py."""
    folder.mkdir()
    database = folder / "douai_rop.odb"
    status, out = run("openroad", "-no_splash", "-python", "-exit", "tests/cases/views_db.py", variant, str(database))
    assert status == 0, out
    status, out = run("openroad", "-no_splash", "-exit", "flow/views/write_abstract.tcl",
                      env={"VIEWS_ODB": str(database), "VIEWS_DIR": str(folder)})
    assert status == 0, out
    lef = folder / "douai_rop.lef"
    status, out = run("python3", "flow/views/abstract_lef.py", str(folder / "work" / "douai_rop.raw.lef"),
                      str(folder / "work" / "douai_rop.layout.txt"), str(lef))
    assert status == 0, out
    return database, lef


def check(database, lef):
    return run("openroad", "-no_splash", "-python", "-exit", "flow/views/check_abstract.py", str(database), str(lef))


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    return build(tmp_path_factory.mktemp("abstract") / "good", "good")


def test_good_abstract_passes(good):
    status, out = check(*good)
    assert status == 0, out
    assert "PASS  free M7 tracks of the abstract: 725 of 2175, the database's 725 reserved ones; the other 1450" in out
    assert "PASS  signal pins on their edges: 2 west, 2 east, 4 south" in out


# Each damage of the abstract's text, and a part of the failure it must produce
DAMAGES = {
    "pin_off_edge": ("RECT  0 120.012 0.3 120.036", "RECT  0.1 120.012 0.4 120.036",
                     "frag_valid not on the west edge"),
    "pin_on_other_edge": ("RECT  138.9 120.012 139.2 120.036", "RECT  0 125.012 0.3 125.036",
                          "l2_req_valid not on the east edge"),
    "size": ("SIZE 139.2 BY 278.4", "SIZE 139.392 BY 278.4", "FAIL  size exactly 139.200 x 278.400 um"),
    "outside": ("    LAYER M3 ;\n", "    LAYER M3 ;\n      RECT -0.200 0.000 0.000 10.000 ;\n",
                "FAIL  every obstruction and pin inside the outline"),
    "m3_open": ("    LAYER M3 ;\n      RECT 0.000 0.000 139.200 278.400 ;\n", "    LAYER M3 ;\n",
                "FAIL  M3 obstructed over the outline"),
    "m6_gap": ("    LAYER M6 ;\n      RECT 0.000 0.000 139.200 278.400 ;\n",
               "    LAYER M6 ;\n      RECT 0.000 0.000 139.200 100.000 ;\n      RECT 0.000 100.500 139.200 278.400 ;\n",
               "FAIL  M6 obstructed over the outline"),
    "m4_over_pin": ("    LAYER M4 ;\n", "    LAYER M4 ;\n      RECT 0.000 120.000 0.500 120.500 ;\n",
                    "obstructions over pins"),
    "reserved_blocked": ("    LAYER M7 ;\n", "    LAYER M7 ;\n      RECT 1.920 0.000 1.952 278.400 ;\n",
                         "1 reserved tracks blocked, e.g. x 1.936"),
    "track_freed": ("      RECT 0.128 0.000 0.160 278.400 ;\n", "", "1 other tracks free over part or all of the height, e.g. x 0.144"),
    "track_short": ("      RECT 0.128 0.000 0.160 278.400 ;\n", "      RECT 0.128 0.000 0.160 270.000 ;\n",
                    "1 other tracks free over part or all of the height, e.g. x 0.144"),
    "keepout_missing": ("    LAYER M2 ;\n      RECT 0.000 0.000 139.200 278.400 ;\n      RECT 59.600 127.200 79.600 151.200 ;\n",
                        "    LAYER M2 ;\n      RECT 0.000 0.000 139.200 278.400 ;\n", "missing on M2"),
    "keepout_shrunk": ("    LAYER M2 ;\n      RECT 0.000 0.000 139.200 278.400 ;\n      RECT 59.600 127.200 79.600 151.200 ;\n",
                       "    LAYER M2 ;\n      RECT 0.000 0.000 139.200 278.400 ;\n      RECT 60.600 127.200 78.600 151.200 ;\n",
                       "missing on M2"),
}


@pytest.mark.parametrize("damage", sorted(DAMAGES))
def test_damaged_abstract_fails(good, tmp_path, damage):
    database, lef = good
    old, new, message = DAMAGES[damage]
    text = lef.read_text()
    assert old in text, f"{old!r} not in the abstract"
    damaged = tmp_path / "douai_rop.lef"
    damaged.write_text(text.replace(old, new, 1))
    status, out = check(database, damaged)
    assert status == 1, out
    assert message in out, out


# Each database fault, with the abstract written from it
DATABASES = {
    "reserved_in_grid": "1 reserved tracks in the grid",
    "keepout_soft": "FAIL  database's hard placement blockage is the keep-out",
    "keepout_small": "FAIL  database's hard placement blockage is the keep-out",
    "wide_die": "FAIL  database die (0, 0) to the fixed outline",
}


@pytest.mark.parametrize("variant", sorted(DATABASES))
def test_database_fault_fails(tmp_path, variant):
    status, out = check(*build(tmp_path / variant, variant))
    assert status == 1, out
    assert DATABASES[variant] in out, out


def test_unreadable_abstract_fails(good, tmp_path):
    database, lef = good
    damaged = tmp_path / "douai_rop.lef"
    damaged.write_text(lef.read_text().split("  OBS")[0])
    status, out = check(database, damaged)
    assert status == 2, out
    assert "could not run" in out


def test_missing_database_fails(good, tmp_path):
    status, out = check(tmp_path / "none.odb", good[1])
    assert status == 2, out
    assert "could not run" in out
