"""The reading check passes on a small block's netlist, SPEF and written SDC, and fails on damaged copies."""
import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "timing_model")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
SLOW = ["asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"]


def run(*command, env=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, **(env or {})))
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def views(tmp_path_factory):
    """The case's netlist and SPEF, its constraints as write_sdc writes them, and the Liberty lists."""
    folder = tmp_path_factory.mktemp("reading")
    libraries = " ".join(os.path.join(KIT, name) for name in SLOW)
    (folder / "libraries.tcl").write_text(
        f"set flow(SLOW_LIB_FILES) {{{libraries}}}\nset flow(FAST_LIB_FILES) {{}}\n"
        "set flow(TC_NLDM_LIB_FILES) {}\nset flow(ADDITIONAL_LIBS) {}\n")
    script = folder / "write_sdc.tcl"
    script.write_text("\n".join([f"read_liberty {os.path.join(KIT, name)}" for name in SLOW] + [
        f"read_verilog {os.path.join(CASE, 'douai_rop.v')}", "link_design douai_rop",
        f"source {os.path.join(CASE, 'constraints', 'func.sdc')}",
        f"write_sdc -no_timestamp -digits 4 {folder / 'douai_rop.func.sdc'}"]) + "\n")
    status, out = run("sta", "-no_splash", "-exit", str(script))
    assert status == 0, out
    shutil.copy(os.path.join(CASE, "douai_rop.v"), folder / "douai_rop.v")
    shutil.copy(os.path.join(CASE, "douai_rop.spef"), folder / "douai_rop.slow.spef")
    return folder


def check(folder, spef=None, sdc=None, netlist=None):
    env = {"VIEWS_LIBRARIES": str(folder / "libraries.tcl"), "READ_CORNER": "slow",
           "READ_NETLIST": str(netlist or folder / "douai_rop.v")}
    if spef:
        env["READ_SPEF"] = str(spef)
    if sdc:
        env["READ_SDC"] = str(sdc)
    return run("sta", "-no_splash", "-exit", "flow/views/check_reading.tcl", env=env)


def test_views_read_clean(views):
    status, out = check(views, spef=views / "douai_rop.slow.spef")
    assert status == 0, out
    assert "PASS  douai_rop.slow.spef annotates every driver with a load" in out
    status, out = check(views, sdc=views / "douai_rop.func.sdc")
    assert status == 0, out
    assert "PASS  douai_rop.func.sdc: clocks on ports, clk_core 909 ps on clk_core, clk_axi 1818 ps on clk_axi" in out


def damaged(views, tmp_path, name, change):
    copy = tmp_path / name
    copy.write_text(change((views / name).read_text()))
    return copy


def test_spef_without_a_net_fails(views, tmp_path):
    spef = damaged(views, tmp_path, "douai_rop.slow.spef",
                   lambda text: re.sub(r"\*D_NET aw_qn .*?\*END\n", "", text, flags=re.S))
    status, out = check(views, spef=spef)
    assert status == 1, out
    assert "FAIL  douai_rop.slow.spef annotates every driver with a load: 1 unannotated" in out


def test_spef_of_other_netlist_fails(views, tmp_path):
    spef = damaged(views, tmp_path, "douai_rop.slow.spef", lambda text: text.replace("*I aw_q:QN O", "*I aw_r:QN O"))
    status, out = check(views, spef=spef)
    assert status == 1, out
    assert "FAIL  douai_rop.slow.spef reads without a warning" in out


def test_sdc_with_unknown_name_fails(views, tmp_path):
    sdc = damaged(views, tmp_path, "douai_rop.func.sdc", lambda text: text.replace("{s_axi_awvalid}", "{s_axi_arvalid}"))
    status, out = check(views, sdc=sdc)
    assert status == 1, out
    assert "FAIL  douai_rop.func.sdc: every name found in the netlist" in out


def test_sdc_without_a_delay_fails(views, tmp_path):
    sdc = damaged(views, tmp_path, "douai_rop.func.sdc",
                  lambda text: re.sub(r"^set_output_delay .* -min .*\[get_ports \{frag_ready\}\]\n", "", text, flags=re.M))
    status, out = check(views, sdc=sdc)
    assert status == 1, out
    assert "1 without, e.g. frag_ready" in out


def test_netlist_with_unknown_cell_fails(views, tmp_path):
    netlist = damaged(views, tmp_path, "douai_rop.v", lambda text: text.replace("NOR3x1_ASAP7_75t_R", "NOR3x9_ASAP7_75t_R"))
    status, out = check(views, netlist=netlist)
    assert status != 0, out
    assert "PASS  netlist links" not in out


def test_driver_without_a_load_needs_no_parasitics(views, tmp_path):
    """A spare tie cell's output reaches nothing, as the clock tree's dummy loads do: it is counted apart."""
    netlist = damaged(views, tmp_path, "douai_rop.v",
                      lambda text: text.replace("endmodule", "  TIELOx1_ASAP7_75t_R u_spare_tie (.L());\nendmodule"))
    status, out = check(views, spef=views / "douai_rop.slow.spef", netlist=netlist)
    assert status == 0, out
    assert "PASS  douai_rop.slow.spef annotates every driver with a load" in out
    assert "INFO  douai_rop.slow.spef: 1 drivers without a load, not annotated" in out
