#!/usr/bin/env python3
"""Verdict of the flat timing of a column of two prion_agg copies.

Reads the result files of scripts/flat_column.tcl, column_<corner>_<mode>.txt
and block_<corner>_<mode>.txt for SS and FF in func and shift, from one
folder, and prints for each corner and mode the worst setup and hold inside
each copy and on the timestamp link, the block alone's worst inside it, and
the change from the block alone on the column's worst endpoints.

Fails on a missing file, an unparsed line, a file without its closing
'done' line or without one of its entries, a net without parasitics, and a
negative slack in the column (inside either copy or on the link).

Usage: flat_column_check.py RESULT_FOLDER
"""
import os
import re
import sys

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SLACK = r"-?\d+\.\d"
PATTERNS = {
    "annotation": re.compile(r"annotation (column|block) unannotated (\d+) partial (\d+) dangling (\d+)"),
    "clock_pin": re.compile(rf"clock_pin (upper|lower) (clk|cfg_clk) slew ({SLACK}) arrival ({SLACK})"),
    "worst": re.compile(rf"worst (upper|lower|link|block) (setup|hold) ({SLACK}) (\S+) (\S+)"),
    "endpoint": re.compile(rf"endpoint (upper|lower|link|block) (setup|hold) ({SLACK}) (\S+)"),
    "lookup": re.compile(rf"lookup (setup|hold) ({SLACK}|none) (\S+)"),
    "done": re.compile(r"done"),
}


class CheckError(Exception):
    pass


def read_result(path):
    if not os.path.exists(path):
        raise CheckError(f"missing result {path}")
    entries = {kind: [] for kind in PATTERNS}
    with open(path) as f:
        lines = f.read().splitlines()
    for number, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        pattern = PATTERNS.get(kind)
        match = pattern.fullmatch(line) if pattern else None
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        entries[kind].append(match.groups())
    if not entries["done"] or lines[-1] != "done":
        raise CheckError(f"{path}: no closing 'done' line, the session did not finish")
    return entries


def worst(entries, scope, check, path):
    found = [e for e in entries["worst"] if e[0] == scope and e[1] == check]
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} worst {scope} {check} lines, expected 1")
    return float(found[0][2]), found[0][3]


def strip_copy(endpoint):
    return re.sub(r"^u_(upper|lower)/", "", endpoint)


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    folder = argv[1]
    failures = []
    try:
        print("corner mode  check  upper_ps  lower_ps  link_ps  block_ps  change_ps  worst column endpoint")
        for corner in CORNERS:
            for mode in MODES:
                column_path = os.path.join(folder, f"column_{corner}_{mode}.txt")
                block_path = os.path.join(folder, f"block_{corner}_{mode}.txt")
                column = read_result(column_path)
                block = read_result(block_path)
                for entries, design, path in ((column, "column", column_path), (block, "block", block_path)):
                    found = [e for e in entries["annotation"] if e[0] == design]
                    if len(found) != 1:
                        raise CheckError(f"{path}: no parasitic annotation line")
                    if int(found[0][1]) or int(found[0][2]):
                        failures.append(f"{corner} {mode} {design}: {found[0][1]} nets without parasitics, "
                                        f"{found[0][2]} partly without")
                if len(column["clock_pin"]) != 4:
                    raise CheckError(f"{column_path}: {len(column['clock_pin'])} clock_pin lines, expected 4")
                lookups = {(check, endpoint): slack for check, slack, endpoint in block["lookup"]}
                for check in ("setup", "hold"):
                    upper, upper_end = worst(column, "upper", check, column_path)
                    lower, lower_end = worst(column, "lower", check, column_path)
                    link, _ = worst(column, "link", check, column_path)
                    alone, _ = worst(block, "block", check, block_path)
                    inside, inside_end = min((upper, upper_end), (lower, lower_end))
                    key = (check, strip_copy(inside_end))
                    if key not in lookups:
                        raise CheckError(f"{block_path}: no block slack for the column's endpoint {key[1]} ({check})")
                    change = "none" if lookups[key] == "none" else f"{inside - float(lookups[key]):+.1f}"
                    print(f"{corner:6s} {mode:5s} {check:5s} {upper:9.1f} {lower:9.1f} {link:8.1f} {alone:9.1f} "
                          f"{change:>10s}  {inside_end}")
                    for scope, slack in (("upper", upper), ("lower", lower), ("link", link)):
                        if slack < 0:
                            failures.append(f"{corner} {mode} {check} {scope}: slack {slack:.1f} ps")
                # Change on every listed endpoint inside the copies
                for check in ("setup", "hold"):
                    changes = []
                    for scope, chk, slack, endpoint in column["endpoint"]:
                        if chk != check or scope == "link":
                            continue
                        key = (check, strip_copy(endpoint))
                        if key in lookups and lookups[key] != "none":
                            changes.append(float(slack) - float(lookups[key]))
                    if not changes:
                        raise CheckError(f"{block_path}: no block slack for the column's {check} endpoints")
                    print(f"{corner:6s} {mode:5s} {check:5s} change on {len(changes)} listed endpoints inside the "
                          f"copies: {min(changes):+.1f} to {max(changes):+.1f} ps, "
                          f"mean {sum(changes) / len(changes):+.1f} ps")
                for copy, clock, slew, arrival in column["clock_pin"]:
                    print(f"{corner:6s} {mode:5s} clock pin u_{copy}/{clock}: slew {slew} ps, arrival {arrival} ps")
    except (OSError, CheckError, ValueError) as error:
        print(f"flat_column: {error}")
        print("flat_column: FAIL")
        return 1
    for failure in failures:
        print(f"flat_column: {failure}")
    if failures:
        print("flat_column: FAIL")
        return 1
    print("flat_column: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
