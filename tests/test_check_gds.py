"""The GDS check passes on a GDS that the flow's own streamer writes and fails on damaged copies."""
import os
import subprocess

import klayout.db as kdb
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
        os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"),
        os.path.join(ROOT, "macros", "therm_sensor", "therm_sensor.lef")]


def run(*command, cwd=ROOT, env=None):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, **(env or {})))
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    """The test database and its GDS, streamed as the flow does (def2stream.py, with the macros empty)."""
    folder = tmp_path_factory.mktemp("gds")
    database, design = folder / "douai_rop.odb", folder / "douai_rop.def"
    status, out = run("openroad", "-no_splash", "-python", "-exit", "tests/cases/views_db.py", "good",
                      str(database), str(design))
    assert status == 0, out
    tech = folder / "klayout_tech.lef"
    tech.write_text(open(os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")).read())
    status, out = run("python3", os.path.join(FLOW_HOME, "util", "generate_klayout_tech.py"),
                      "--template", os.path.join(PLATFORM, "KLayout", "asap7.lyt"), "--output", str(folder / "klayout.lyt"),
                      "--lef-files", str(tech), *LEFS, "--reference-dir", str(folder))
    assert status == 0, out
    gds = folder / "douai_rop.gds"
    status, out = run("klayout", "-zz", "-rd", "design_name=douai_rop", "-rd", f"in_def={design}",
                      "-rd", f"in_files={os.path.join(PLATFORM, 'gds', 'asap7sc7p5t_28_R_220121a.gds')}",
                      "-rd", "seal_file=", "-rd", f"out_file={gds}", "-rd", f"tech_file={folder / 'klayout.lyt'}",
                      "-rd", "layer_map=", "-r", os.path.join(FLOW_HOME, "util", "def2stream.py"),
                      cwd=folder, env={"GDS_ALLOW_EMPTY": "(fake.*|therm_sensor)"})
    assert status == 0 and gds.exists(), out
    return database, gds


def check(database, gds):
    return run("openroad", "-no_splash", "-python", "-exit", "flow/views/check_gds.py", str(database), str(gds))


def test_streamed_gds_passes(good):
    status, out = check(*good)
    assert status == 0, out
    assert "PASS  1 fakeregfile_128x64 placed as the database's macros, each once" in out
    assert "PASS  therm_sensor empty, for the owner's layout" in out


def rename(layout, top):
    layout.cell("therm_sensor").name = "therm_sensor_1"


def move(layout, top):
    sram = layout.cell("fakeregfile_128x64").cell_index()
    for instance in top.each_inst():
        if instance.cell_index == sram:
            instance.transform(kdb.Trans(int(0.048 / layout.dbu), 0))


def drop(layout, top):
    sensor = layout.cell("therm_sensor").cell_index()
    for instance in list(top.each_inst()):
        if instance.cell_index == sensor:
            instance.delete()


def double(layout, top):
    top.insert(kdb.CellInstArray(layout.cell("therm_sensor").cell_index(), kdb.Trans(0, 0)))


def fill(layout, top):
    layout.cell("fakeregfile_128x64").shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 100, 100))


def second_top(layout, top):
    layout.create_cell("spare")


def top_renamed(layout, top):
    top.name = "douai_rop_top"


def outside(layout, top):
    top.shapes(layout.layer(1, 0)).insert(kdb.Box(-400, 0, 0, 400))


DAMAGES = {
    rename: "FAIL  cell therm_sensor by the LEF macro's name: missing",
    move: "FAIL  1 fakeregfile_128x64 placed as the database's macros, each once: missing or moved u_sram_col[0]",
    drop: "FAIL  cell therm_sensor by the LEF macro's name: missing",
    double: "FAIL  1 therm_sensor placed as the database's macros, each once",
    fill: "FAIL  fakeregfile_128x64 empty, for the owner's layout",
    second_top: "FAIL  one top cell, douai_rop",
    top_renamed: "FAIL  one top cell, douai_rop",
    outside: "FAIL  every shape inside the die",
}


@pytest.mark.parametrize("damage", sorted(DAMAGES, key=lambda damage: damage.__name__), ids=lambda damage: damage.__name__)
def test_damaged_gds_fails(good, tmp_path, damage):
    database, gds = good
    layout = kdb.Layout()
    layout.read(str(gds))
    damage(layout, layout.cell("douai_rop"))
    damaged = tmp_path / "douai_rop.gds"
    layout.write(str(damaged))
    status, out = check(database, damaged)
    assert status == 1, out
    assert DAMAGES[damage] in out, out


def test_missing_gds_fails(good, tmp_path):
    status, out = check(good[0], tmp_path / "none.gds")
    assert status == 2, out
    assert "could not run" in out
