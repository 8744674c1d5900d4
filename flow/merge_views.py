#!/usr/bin/env python3
"""Merges the tile's two Liberty timing views of one corner into the view that the top reads.

write_timing_model gives each data pin's setup and hold checks as scalars, taken at the transition that the session
puts on the pin. A slower transition delays the data inside the tile, so a setup check taken at an ideal edge is
optimistic for a pin driven slowly, and a hold check taken at a slow edge is optimistic for a pin driven fast. The
abstract stage therefore writes the view twice: once with every data input at the slowest transition that the top may
deliver (the setup view) and once at an ideal edge (the hold view). This script takes the hold checks from the hold
view and all else from the setup view, line for line, and gives every data input that transition as its
max_transition, so that the top keeps its drive within the range that the setup checks hold for. Both views come from
one session on one layout and differ only in values; any other difference stops the merge.

usage: merge_views.py SETUP_VIEW HOLD_VIEW MAX_TRANSITION_PS CLOCK_PINS OUT

CLOCK_PINS is a comma-separated list of the clock inputs, which get no max_transition.
"""
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    setup_path, hold_path, limit, clock_pins, out_path = sys.argv[1:]
    clock_pins = clock_pins.split(',')
    limit = float(limit)
    with open(setup_path) as handle:
        setup = handle.read().split('\n')
    with open(hold_path) as handle:
        hold = handle.read().split('\n')
    if len(setup) != len(hold):
        sys.exit(f'merge_views: {setup_path} has {len(setup)} lines, {hold_path} {len(hold)}')
    value = re.compile(r'values\("[-0-9.eE, ]*"\)')
    merged = []
    pin = None
    check = None
    inputs = 0
    hold_lines = 0
    for number, (line_setup, line_hold) in enumerate(zip(setup, hold), 1):
        if value.sub('values()', line_setup) != value.sub('values()', line_hold):
            sys.exit(f'merge_views: line {number} differs in more than values:\n{line_setup}\n{line_hold}')
        match = re.match(r"\s*(?:pin|bus)\(\"([^\"]+)\"\)\s*\{", line_setup)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line_setup)
        if match:
            check = match.group(1)
        if re.match(r'\s*timing\(\)\s*\{', line_setup):
            check = None
        if check is not None and check.startswith('hold_') and line_setup != line_hold:
            merged.append(line_hold)
            hold_lines += 1
        else:
            merged.append(line_setup)
        match = re.match(r'(\s*)direction\s*:\s*input\s*;', line_setup)
        if match and pin is not None and pin not in clock_pins:
            merged.append(f'{match.group(1)}max_transition : {limit:.1f};')
            inputs += 1
    if inputs == 0 or hold_lines == 0:
        sys.exit(f'merge_views: found {inputs} data inputs and {hold_lines} hold values to take')
    with open(out_path, 'w') as handle:
        handle.write('\n'.join(merged))
    print(f'merge_views: {inputs} data inputs with max_transition {limit:.1f}, {hold_lines} hold values from {hold_path}')


if __name__ == '__main__':
    main()
