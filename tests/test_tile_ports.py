"""Tests of scripts/tile_ports.py, which compares the top's tile port arrival reports with the tile's port budgets,
on the reports of release 1.4's layout (tests/faults/tile_ports_release_1_4) and on copies of them with one figure
changed."""
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / 'scripts' / 'tile_ports.py'
SDC = ROOT / 'constraints' / 'tr_tile_func.sdc'
DATA = ROOT / 'tests' / 'faults' / 'tile_ports_release_1_4'


def run(tmp_path, changes=None, corners=('SS', 'FF')):
    arguments = [sys.executable, str(SCRIPT), '--sdc', str(SDC), '--untimed', 'scan_en', 'tile_index']
    for corner in corners:
        text = (DATA / f'6_port_arrivals_{corner}.rpt').read_text()
        for pattern, replacement in (changes or {}).get(corner, []):
            text, count = re.subn(pattern, replacement, text, flags=re.M)
            assert count == 1, pattern
        path = tmp_path / f'{corner}.rpt'
        path.write_text(text)
        arguments += ['--report', f'{corner}={path}']
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_release_1_4_reset_late(tmp_path):
    code, out = run(tmp_path)
    assert code == 1
    assert re.search(r'^tile_ports: miss: rst_n at SS: arrives at 306.0 ps, after its 300 ps budget$', out, re.M)
    assert re.search(r'^tile_ports: miss: win_data at FF: arrives at -19.0 ps, before its 0 ps minimum$', out, re.M)
    assert re.search(r'^tile_ports: miss: ted_sum at SS: the top takes 794.5 ps after it', out, re.M)
    assert out.splitlines()[-1].startswith('FAIL tile_ports: 25 misses')


def test_reset_within_budget_is_no_miss(tmp_path):
    code, out = run(tmp_path, {'SS': [(r'^(rst_n\s+16\s+)306.0', r'\g<1>299.9')]})
    assert code == 1
    assert 'rst_n at SS: arrives' not in out
    assert out.splitlines()[-1].startswith('FAIL tile_ports: 24 misses')


def test_output_held_past_minimum(tmp_path):
    code, out = run(tmp_path, {'FF': [(r'^(ted_valid\s+16\s+380.5\s+)-50.6', r'\g<1>0.1')]})
    assert re.search(r'^tile_ports: miss: ted_valid at FF: the top needs it held 0.1 ps after the reference', out, re.M)


def test_unlisted_untimed_port_is_a_miss(tmp_path):
    code, out = run(tmp_path, {'SS': [(r'^(tile_index\s+48)$', r'\g<1>\nwin_valid_x 16')]})
    assert code == 1
    assert 'tile_ports: miss: win_valid_x at SS: 16 pins that no timed path reaches' in out


def test_unreadable_line_cannot_run(tmp_path):
    code, out = run(tmp_path, {'FF': [(r'^(rst_n\s+16\s+132.1\s+)-6.8', r'\g<1>n/a')]})
    assert code == 1
    assert out.splitlines()[-1].startswith('FAIL tile_ports: cannot run:')


def test_missing_corner_report_cannot_run(tmp_path):
    arguments = [sys.executable, str(SCRIPT), '--sdc', str(SDC), '--report', f'FF={tmp_path / "none.rpt"}']
    result = subprocess.run(arguments, capture_output=True, text=True)
    assert result.returncode == 1
    assert 'cannot run' in result.stdout
