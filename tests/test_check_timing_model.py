"""The timing model check passes on a small block's model and fails on models written the wrong way,
and on damaged copies."""
import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "timing_model")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBRARIES = {"SS": ["asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
                    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"],
             "FF": ["asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
                    "asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz"]}


def run(*command, env=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, FLOW_HOME=FLOW_HOME, **(env or {})))
    return result.returncode, result.stdout + result.stderr


def model(folder, name, corners, corner, clock_drivers=False):
    path = folder / f"{name}.lib"
    status, out = run("sta", "-no_splash", "-exit", os.path.join(CASE, "write_model.tcl"),
                      env={"MODEL_CORNERS": corners, "MODEL_CORNER": corner,
                           "MODEL_CLOCK_DRIVERS": "1" if clock_drivers else "0", "MODEL_OUT": str(path)})
    assert status == 0 and path.exists(), out
    return path


def signoff_folder(folder):
    """A sign-off folder as sign-off leaves it: the netlist, each corner's SPEF, and the Liberty
    list in each timing script."""
    (folder / "layout").mkdir(parents=True)
    (folder / "parasitics").mkdir()
    shutil.copy(os.path.join(CASE, "douai_rop.v"), folder / "layout" / "final.v")
    for corner, names in LIBRARIES.items():
        shutil.copy(os.path.join(CASE, "douai_rop.spef"), folder / "parasitics" / f"{corner}.spef")
        script = folder / "timing" / "func" / corner / "sta.tcl"
        script.parent.mkdir(parents=True)
        paths = " ".join(f'"{os.path.join(KIT, name)}"' for name in names)
        script.write_text(f"set ::so::libs [list {paths}]\n")
    return folder


def flat(signoff, out, corner):
    return run("sta", "-no_splash", "-exit", "flow/views/flat_timing.tcl",
               env={"FLAT_SOURCE": "signoff", "FLAT_SIGNOFF": str(signoff), "FLAT_CORNER": corner,
                    "FLAT_MODE": "func", "FLAT_OUT": str(out), "VIEWS_ROOT": CASE})


def check(library, figures):
    return run("python3", "flow/views/check_timing_model.py", str(library), str(figures))


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("timing_model")
    signoff = signoff_folder(folder / "signoff")
    figures = {}
    for corner in ("slow", "fast"):
        figures[corner] = folder / f"flat_{corner}.tsv"
        status, out = flat(signoff, figures[corner], corner)
        assert status == 0 and figures[corner].exists(), out
    models = {"slow": model(folder, "slow", "slow", "slow"), "fast": model(folder, "fast", "fast", "fast")}
    return {"folder": folder, "signoff": signoff, "flat": figures, "model": models}


@pytest.mark.parametrize("corner", ["slow", "fast"])
def test_model_of_one_corner_passes(case, corner):
    status, out = check(case["model"][corner], case["flat"][corner])
    assert status == 0, out
    assert "PASS  setup of 8 port edges" in out
    assert "PASS  clock_to_output of 4 port edges" in out


def test_model_with_clock_drivers_fails(case, tmp_path):
    status, out = check(model(tmp_path, "drivers", "slow", "slow", clock_drivers=True), case["flat"]["slow"])
    assert status == 1, out
    assert "FAIL  setup of 8 port edges" in out
    assert "FAIL  hold of 8 port edges" in out


def test_fast_model_from_two_corners_fails(case, tmp_path):
    status, out = check(model(tmp_path, "two", "slow fast", "fast"), case["flat"]["fast"])
    assert status == 1, out
    assert "FAIL  clock_to_output of 4 port edges" in out


def test_model_of_other_corner_fails(case):
    status, out = check(case["model"]["slow"], case["flat"]["fast"])
    assert status == 1, out


def edited(case, tmp_path, change):
    text = case["model"]["slow"].read_text()
    copy = tmp_path / "damaged.lib"
    copy.write_text(change(text))
    return check(copy, case["flat"]["slow"])


def test_shifted_setup_fails(case, tmp_path):
    def shift(text):
        match = re.search(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)', text)
        return text[:match.start(2)] + f"{float(match.group(2)) + 3:.5f}" + text[match.end(2):]
    status, out = edited(case, tmp_path, shift)
    assert status == 1, out
    assert "FAIL  setup of 8 port edges within -1 to +1 ps of flat timing: model less flat" in out
    assert "to +3.00 ps" in out


def test_missing_arc_fails(case, tmp_path):
    def drop(text):
        return re.sub(r'\s*timing\(\) \{\s*related_pin : "clk_axi";\s*timing_type : hold_rising;.*?\n      \}', "",
                      text, count=1, flags=re.S)
    status, out = edited(case, tmp_path, drop)
    assert status == 1, out
    assert "FAIL  hold of 6 port edges" in out
    assert "2 flat figures without an arc, e.g. s_axi_awvalid clk_axi rise fall" in out


def test_cut_model_fails(case, tmp_path):
    status, out = edited(case, tmp_path, lambda text: text[:len(text) // 2])
    assert status == 2, out
    assert "could not run" in out


def test_missing_signoff_parasitics_fails(case, tmp_path):
    signoff = shutil.copytree(case["signoff"], tmp_path / "signoff")
    (signoff / "parasitics" / "SS.spef").unlink()
    status, out = flat(signoff, tmp_path / "flat.tsv", "slow")
    assert status != 0, out
    assert not (tmp_path / "flat.tsv").exists()


def test_missing_signoff_libraries_fails(case, tmp_path):
    signoff = shutil.copytree(case["signoff"], tmp_path / "signoff")
    (signoff / "timing" / "func" / "SS" / "sta.tcl").write_text("# no Liberty list\n")
    status, out = flat(signoff, tmp_path / "flat.tsv", "slow")
    assert status != 0, out
    assert "no Liberty list" in out
