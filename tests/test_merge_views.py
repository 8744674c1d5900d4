"""Tests of flow/merge_views.py, which joins two Liberty timing views of one corner (setup checks from a view taken
at a slow data transition, hold checks from one taken at an ideal edge)."""
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / 'flow' / 'merge_views.py'

TEMPLATE = """library (tile_SS) {
  time_unit : "1ps";
  cell (tile) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 12.0;
    }
    bus("data") {
      bus_type : data;
      direction : input;
      capacitance : 0.0000;
    pin("data[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("@HOLD@");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("@SETUP@");
        }
      }
    }
    }
  }
}
"""


def view(hold, setup):
    return TEMPLATE.replace('@HOLD@', hold).replace('@SETUP@', setup)


def run(tmp_path, setup_text, hold_text, clocks='clk'):
    setup = tmp_path / 'setup.lib'
    hold = tmp_path / 'hold.lib'
    out = tmp_path / 'out.lib'
    setup.write_text(setup_text)
    hold.write_text(hold_text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(setup), str(hold), '150', clocks, str(out)],
                            capture_output=True, text=True)
    return result, out


def test_takes_hold_from_the_hold_view_and_setup_from_the_setup_view(tmp_path):
    result, out = run(tmp_path, view('110.0', '-74.0'), view('151.0', '-114.0'))
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert 'values("151.0")' in text and 'values("-74.0")' in text
    assert 'values("110.0")' not in text and 'values("-114.0")' not in text


def test_limits_data_inputs_and_not_the_clock(tmp_path):
    result, out = run(tmp_path, view('110.0', '-74.0'), view('151.0', '-114.0'))
    assert result.returncode == 0, result.stderr
    lines = out.read_text().split('\n')
    limited = [lines[index - 1].strip() for index, line in enumerate(lines) if 'max_transition : 150.0;' in line]
    assert limited == ['direction : input;'] * 2
    clock = lines.index('    pin("clk") {')
    assert 'max_transition' not in lines[clock + 2]


def test_stops_on_views_that_differ_in_more_than_values(tmp_path):
    other = view('151.0', '-114.0').replace('library (tile_SS)', 'library (tile_FF)')
    result, out = run(tmp_path, view('110.0', '-74.0'), other)
    assert result.returncode != 0
    assert 'differs in more than values' in result.stderr
    assert not out.exists()


def test_stops_when_there_is_nothing_to_take(tmp_path):
    text = view('151.0', '-74.0')
    result, out = run(tmp_path, text, text)
    assert result.returncode != 0
    assert not out.exists()
