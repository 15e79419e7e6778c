"""The supply check fails on an open supply pin, on a supply pin on the other net, and on a
block whose cells were never connected."""
import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def openroad(*args):
    return subprocess.run(["openroad", "-no_splash", "-python", "-exit", *args], cwd=ROOT,
                          capture_output=True, text=True, timeout=300)


@pytest.fixture
def check(tmp_path):
    def run(variant):
        path = tmp_path / f"{variant}.odb"
        built = openroad("tests/cases/check_db.py", variant, str(path))
        assert built.returncode == 0, built.stdout + built.stderr
        return openroad("tests/check_supplies.py", str(path))
    return run


def test_connected_supplies_pass(check):
    result = check("supplies")
    assert result.returncode == 0, result.stdout
    assert "PASS  every supply pin connected: 0 open" in result.stdout
    assert "PASS: supply check, 0 failed" in result.stdout


def test_open_supply_pin_fails(check):
    result = check("supply_open")
    assert result.returncode == 1, result.stdout
    assert "FAIL  every supply pin connected: 1 open, first logic_3/VSS" in result.stdout


def test_swapped_supply_pin_fails(check):
    result = check("supply_swapped")
    assert result.returncode == 1, result.stdout
    assert "FAIL  every supply pin on the net of its kind: 1 on another net, first logic_4/VDD on VSS" in result.stdout


def test_unconnected_block_fails(check):
    result = check("good")
    assert result.returncode == 1, result.stdout
    assert "FAIL  every supply pin connected" in result.stdout
