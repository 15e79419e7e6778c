"""The timing model check passes on a small block's model and its minimum-delay view, and fails on
models written the wrong way, and on damaged copies of either."""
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


def write_model(folder, name, corners, corner, clock_drivers=False, plain_sdc=False):
    path, min_path = folder / f"{name}.lib", folder / f"{name}.min.lib"
    status, out = run("sta", "-no_splash", "-exit", os.path.join(CASE, "write_model.tcl"),
                      env={"MODEL_CORNERS": corners, "MODEL_CORNER": corner,
                           "MODEL_CLOCK_DRIVERS": "1" if clock_drivers else "0", "MODEL_OUT": str(path),
                           "MODEL_MIN_OUT": str(min_path), "MODEL_PLAIN_SDC": "1" if plain_sdc else "0"})
    return status, out, path, min_path


def model(folder, name, corners, corner, clock_drivers=False):
    """The model and its minimum-delay view."""
    status, out, path, min_path = write_model(folder, name, corners, corner, clock_drivers)
    assert status == 0 and path.exists() and min_path.exists(), out
    return path, min_path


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


def check(libraries, figures):
    return run("python3", "flow/views/check_timing_model.py", *map(str, libraries), str(figures))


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
    assert "PASS  earliest clock_to_output of 4 port edges" in out
    assert "PASS  minimum-delay view's setup and hold arcs are the model's: 16 arcs" in out
    # frag_ready is launched by two registers, one of them two buffers further
    assert re.search(r"INFO  the earliest clock to output is up to [1-9][0-9]\.[0-9] ps before the latest \(frag_ready\)",
                     out), out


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


def edited(case, tmp_path, change, view=0):
    """The slow model with its model (view 0) or its minimum-delay view (view 1) changed."""
    libraries = list(case["model"]["slow"])
    copy = tmp_path / "damaged.lib"
    copy.write_text(change(libraries[view].read_text()))
    libraries[view] = copy
    return check(libraries, case["flat"]["slow"])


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


def test_latest_as_earliest_fails(case, tmp_path):
    """A minimum-delay view that keeps the model's latest clock to output, as the model alone gives it."""
    status, out = edited(case, tmp_path, lambda text: case["model"]["slow"][0].read_text(), view=1)
    assert status == 1, out
    assert "PASS  clock_to_output of 4 port edges" in out
    assert "FAIL  earliest clock_to_output of 4 port edges within -1 to +15 ps of flat timing" in out
    assert "worst frag_ready clk_core rise" in out


def test_earlier_view_fails(case, tmp_path):
    def earlier(text):
        match = re.search(r'(pin\("s_axi_awready"\).*?cell_rise\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\(")'
                          r'([^"]*)', text, flags=re.S)
        values = ",".join(f"{float(value) - 3:.5f}" for value in match.group(2).split(","))
        return text[:match.start(2)] + values + text[match.end(2):]
    status, out = edited(case, tmp_path, earlier, view=1)
    assert status == 1, out
    # The view agreed within 0.5 ps, so the moved table now lies 2.5 to 3.5 ps before flat timing
    assert re.search(r"FAIL  earliest clock_to_output of 4 port edges within -1 to \+15 ps of flat timing: "
                     r"model less flat -(2\.[5-9]|3\.[0-4])\d to [-+][0-9.]+ ps; worst s_axi_awready clk_axi rise rise", out), out


def test_view_with_other_hold_fails(case, tmp_path):
    def shift(text):
        match = re.search(r'(timing_type : hold_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)', text)
        return text[:match.start(2)] + f"{float(match.group(2)) + 0.5:.5f}" + text[match.end(2):]
    status, out = edited(case, tmp_path, shift, view=1)
    assert status == 1, out
    assert "FAIL  minimum-delay view's setup and hold arcs are the model's: 1 differ" in out


def test_view_from_other_conditions_is_not_written(tmp_path):
    """With the port loads, delays and derates read, the session's arrivals are not the model's."""
    status, out, _, min_path = write_model(tmp_path, "plain", "slow", "slow", plain_sdc=True)
    assert status != 0, out
    assert "the constraints differ from write_timing_model's conditions" in out
    assert not min_path.exists()


def chip_arrivals(model, min_model):
    status, out = run("sta", "-no_splash", "-exit", os.path.join(CASE, "chip.tcl"),
                      env={"CHIP_MODEL": str(model), "CHIP_MIN_MODEL": str(min_model) if min_model else ""})
    assert status == 0, out
    return {side: float(value) for side, value in re.findall(r"chip: (max|min) arrival at ready_capture/D ([-0-9.]+) ps", out)}


def test_chip_hold_takes_the_earliest(case):
    """The chip that reads the view for minimum-delay analysis times hold with the earliest clock to
    output, and its setup as with the model alone."""
    model, min_model = case["model"]["slow"]
    alone = chip_arrivals(model, None)
    both = chip_arrivals(model, min_model)
    assert abs(alone["max"] - alone["min"]) < 5.0, alone
    assert abs(both["max"] - alone["max"]) < 0.01, (alone, both)
    assert both["min"] < alone["min"] - 50.0, (alone, both)
