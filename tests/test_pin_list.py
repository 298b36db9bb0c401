"""Pin list of a routed level."""

import importlib.util
import os

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
SPEC = importlib.util.spec_from_file_location("pin_list", os.path.join(ROOT, "scripts", "pin_list.py"))
pin_list = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(pin_list)


def small():
    with open(os.path.join(CASES, "pin_list_small.def")) as handle:
        return handle.read()


# Read signal pins in microns and leave supply pins out
def test_reads_signal_pins():
    pins = pin_list.read_pins(small())
    assert pins == [("clk", "M4", 0.042, 5.196, 0.084, 0.024), ("data[3]", "M5", 3.084, 0.042, 0.024, 0.084)]


# Refuse a DEF without pins
def test_missing_pins_fails():
    with pytest.raises(SystemExit):
        pin_list.read_pins(small().replace("PINS 3 ;", "NOPINS ;"))


# Refuse a pin whose shape is not centred on its place
def test_off_centre_pin_fails():
    with pytest.raises(SystemExit):
        pin_list.read_pins(small().replace("( -42 -12 ) ( 42 12 )", "( 0 -12 ) ( 84 12 )"))


# Refuse a pin without a place
def test_unplaced_pin_fails():
    with pytest.raises(SystemExit):
        pin_list.read_pins(small().replace("+ PLACED ( 42 5196 ) N ;", ";"))


# Hold the committed list to the top's port count
def test_committed_list_has_every_signal_pin():
    with open(os.path.join(ROOT, "flow", "ecr_top", "pins.txt")) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    assert len(lines) == 1391
    assert all(len(line.split()) == 6 for line in lines)
