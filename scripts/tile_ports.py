#!/usr/bin/env python3
"""Tile port arrivals of the routed top against the budgets with which the tile is signed off.

Reads the tile's functional constraints for its port budgets (set_input_delay and set_output_delay, -max and -min,
counted from the mean clock arrival at the tile's registers) and the top's port arrival reports of the final layout
(flow/top/port_arrivals.tcl, one per corner), and fails where a port arrives after its budget or before its minimum
at any corner given. For an input the report gives the latest and the earliest arrival, for an output the time that
the top takes after the pin (against the -max budget) and how long after the reference the top needs it held
(against the -min budget). Each figure is the worst of the sixteen tiles.
"""
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import Check, CheckError, need_file


def read_budgets(path):
    """(direction, side) -> list of (pattern, value) from the constraints' port delays."""
    text = open(need_file(path, "constraints")).read()
    groups = {}
    for name, patterns in re.findall(r"^\s*set\s+(\w+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]\s*$", text, re.M):
        groups[name] = patterns.split()
    budgets = {}
    count = 0
    for line in text.splitlines():
        found = re.match(r"^\s*set_(input|output)_delay\s+(.*)$", line)
        if not found:
            continue
        direction, rest = found.groups()
        side = re.search(r"-(max|min)\s+(-?[0-9.]+)\s+(.*)$", rest)
        if not side:
            raise CheckError(f"{path}: cannot read the port delay '{line.strip()}'")
        which, value, target = side.groups()
        target = target.strip()
        variable = re.fullmatch(r"\$(\w+)", target)
        ports = re.fullmatch(r"\[get_ports\s+\{?([^\]}]+)\}?\]", target)
        if variable and variable.group(1) in groups:
            patterns = groups[variable.group(1)]
        elif ports:
            patterns = ports.group(1).split()
        else:
            raise CheckError(f"{path}: cannot read the ports of '{line.strip()}'")
        for pattern in patterns:
            budgets.setdefault((direction, which), []).append((pattern, float(value)))
        count += 1
    if count == 0:
        raise CheckError(f"{path} sets no port delay")
    return budgets


def budget_of(budgets, direction, side, port):
    values = [value for pattern, value in budgets.get((direction, side), []) if fnmatch.fnmatchcase(port, pattern)]
    if not values:
        return None
    if len(set(values)) > 1:
        raise CheckError(f"the constraints give {port} several {side} {direction} delays: {sorted(set(values))}")
    return values[0]


def read_report(path, corner):
    lines = open(need_file(path, f"port arrival report at {corner}")).read().splitlines()
    if not lines or f" at {corner}," not in lines[0]:
        raise CheckError(f"{path} is not a port arrival report at {corner}: '{lines[0] if lines else ''}'")
    section = None
    inputs, outputs, untimed = {}, {}, {}
    for line in lines[1:]:
        words = line.split()
        if not words or line.startswith("tile register arrival"):
            continue
        if words[0] in ("input", "output", "untimed") and not re.match(r"^-?[0-9]", words[-1]):
            section = words[0]
            expected = {"input": ["input", "pins", "latest", "earliest"], "output": ["output", "pins", "taken", "held"],
                        "untimed": ["untimed", "pins"]}[section]
            if words != expected:
                raise CheckError(f"{path}: the {section} heading reads '{line.strip()}', not '{' '.join(expected)}'")
            continue
        try:
            if section == "input" and len(words) == 4:
                inputs[words[0]] = (int(words[1]), float(words[2]), float(words[3]))
            elif section == "output" and len(words) == 4:
                outputs[words[0]] = (int(words[1]), float(words[2]), float(words[3]))
            elif section == "untimed" and len(words) == 2:
                untimed[words[0]] = int(words[1])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}: cannot read '{line.strip()}'")
    if not inputs or not outputs:
        raise CheckError(f"{path} lists {len(inputs)} inputs and {len(outputs)} outputs")
    return inputs, outputs, untimed


def main():
    parser = argparse.ArgumentParser(description="tile port arrivals of the top against the tile's budgets")
    parser.add_argument("--sdc", required=True, help="the tile's functional constraints")
    parser.add_argument("--report", action="append", required=True, metavar="CORNER=PATH",
                        help="a port arrival report of the final layout, at one corner")
    parser.add_argument("--untimed", nargs="*", default=[],
                        help="ports that may be untimed at the top (held by case analysis or tied)")
    parser.add_argument("--key", default="tile_ports")
    arguments = parser.parse_args()
    check = Check(arguments.key)
    try:
        budgets = read_budgets(arguments.sdc)
        for entry in arguments.report:
            corner, _, path = entry.partition("=")
            if not corner or not path:
                raise CheckError(f"--report takes CORNER=PATH, not '{entry}'")
            inputs, outputs, untimed = read_report(path, corner)
            for port, pins in sorted(untimed.items()):
                if port not in arguments.untimed:
                    check.miss(f"{port} at {corner}: {pins} pins that no timed path reaches")
                else:
                    check.note(f"{port} at {corner}: {pins} pins untimed, as allowed")
            for port, (pins, latest, earliest) in sorted(inputs.items()):
                high = budget_of(budgets, "input", "max", port)
                low = budget_of(budgets, "input", "min", port)
                if high is None or low is None:
                    raise CheckError(f"the constraints give the input {port} no -max or no -min delay")
                check.note(f"{port} at {corner}: latest {latest:.1f} ps (budget {high:g}), earliest {earliest:.1f} ps "
                           f"(minimum {low:g}), {pins} pins")
                if latest > high:
                    check.miss(f"{port} at {corner}: arrives at {latest:.1f} ps, after its {high:g} ps budget")
                if earliest < low:
                    check.miss(f"{port} at {corner}: arrives at {earliest:.1f} ps, before its {low:g} ps minimum")
            for port, (pins, taken, held) in sorted(outputs.items()):
                high = budget_of(budgets, "output", "max", port)
                low = budget_of(budgets, "output", "min", port)
                if high is None or low is None:
                    raise CheckError(f"the constraints give the output {port} no -max or no -min delay")
                check.note(f"{port} at {corner}: the top takes {taken:.1f} ps after it (budget {high:g}), needs it "
                           f"held {held:.1f} ps (minimum {low:g}), {pins} pins")
                if taken > high:
                    check.miss(f"{port} at {corner}: the top takes {taken:.1f} ps after it, more than its "
                               f"{high:g} ps budget")
                # a minimum output delay X asks the outside to need the output for at most -X after the reference
                if held > -low:
                    check.miss(f"{port} at {corner}: the top needs it held {held:.1f} ps after the reference, "
                               f"past the {-low:g} ps that its {low:g} ps minimum allows")
            for direction, side in budgets:
                for pattern, _ in budgets[(direction, side)]:
                    listed = inputs if direction == "input" else outputs
                    if not any(fnmatch.fnmatchcase(port, pattern) for port in list(listed) + list(untimed)):
                        raise CheckError(f"the report at {corner} has no port for the constraints' {direction} "
                                         f"{pattern}")
        check.finish(f"{len(arguments.report)} corners against {arguments.sdc}")
    except (CheckError, OSError) as error:
        check.abort(str(error))


if __name__ == "__main__":
    main()
