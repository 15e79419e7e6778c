"""The netlist check passes on netlists written by the views' own script and fails on damaged copies."""
import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(*command, env=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300,
                            env=dict(os.environ, **(env or {})))
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    folder = tmp_path_factory.mktemp("netlist")
    database = folder / "douai_rop.odb"
    status, out = run("openroad", "-no_splash", "-python", "-exit", "tests/cases/views_db.py", "good", str(database))
    assert status == 0, out
    status, out = run("openroad", "-no_splash", "-exit", "flow/views/write_netlist.tcl",
                      env={"VIEWS_ODB": str(database), "VIEWS_DIR": str(folder)})
    assert status == 0, out
    return database, folder / "douai_rop.v", folder / "douai_rop.pg.v"


def check(database, netlist, supplied):
    return run("openroad", "-no_splash", "-python", "-exit", "flow/views/check_netlist.py",
               str(database), str(netlist), str(supplied))


def test_written_netlists_pass(good):
    status, out = check(*good)
    assert status == 0, out
    assert "PASS  netlist: the database's 3 instances" in out
    assert "PASS  netlist with supplies: every supply pin on its database net" in out


# Each damage: the netlist it goes into (0 without supplies, 1 with), the text, and a part of the failure
DAMAGES = {
    "renamed": (0, "_000_ (", "_001_ (", "FAIL  netlist: the database's 3 instances"),
    "master": (0, "BUFx2_ASAP7_75t_R _000_", "BUFx3_ASAP7_75t_R _000_", "_000_ is BUFx3_ASAP7_75t_R"),
    "connection": (0, ".A(frag_valid)", ".A(frag_ready)", "FAIL  netlist: signal connections as the database's"),
    "bus_width": (0, "input [0:0] l2_fill_data;", "input [1:0] l2_fill_data;", "FAIL  netlist: the database's 8 ports"),
    "direction": (0, "output therm_alarm;", "input therm_alarm;", "FAIL  netlist: the database's 8 ports"),
    "supply_in_plain": (0, ".A(frag_valid),", ".A(frag_valid),\n    .VDD(VDD),", "FAIL  netlist: no supply connection"),
    "supply_swapped": (1, ".VDD(VDD)", ".VDD(VSS)", "FAIL  netlist with supplies: every supply pin on its database net"),
    "tap_missing": (1, " TAPCELL_ASAP7_75t_R tap_0 (.VDD(VDD),\n    .VSS(VSS));\n", "",
                    "FAIL  netlist with supplies: the database's 4 instances"),
    "supply_port": (1, " inout VDD;\n", "", "FAIL  netlist with supplies: the database's 10 ports"),
}


@pytest.mark.parametrize("damage", sorted(DAMAGES))
def test_damaged_netlist_fails(good, tmp_path, damage):
    database, netlist, supplied = good
    which, old, new, message = DAMAGES[damage]
    copies = [tmp_path / netlist.name, tmp_path / supplied.name]
    shutil.copy(netlist, copies[0])
    shutil.copy(supplied, copies[1])
    text = copies[which].read_text()
    assert old in text, f"{old!r} not in {copies[which].name}"
    copies[which].write_text(text.replace(old, new, 1))
    status, out = check(database, *copies)
    assert status == 1, out
    assert message in out, out


def test_cut_netlist_fails(good, tmp_path):
    database, netlist, supplied = good
    cut = tmp_path / netlist.name
    cut.write_text(netlist.read_text().split("endmodule")[0].rsplit(";", 1)[0])
    status, out = check(database, cut, supplied)
    assert status == 2, out
    assert "could not run" in out
