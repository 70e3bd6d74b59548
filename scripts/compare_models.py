#!/usr/bin/env python3
"""Change of the timing models between two releases, table by table.

Each Liberty file of the new folder is read with the file of the same name in the old one. A table
is named by its pin, related pin, timing type and table kind; both files must hold the same tables.
For each file the script prints the number of tables and the largest change of any value, with
its table, and the tables that changed by more than --show.
"""

import argparse
import re
import sys
from pathlib import Path


class CheckFailed(Exception):
    pass


def read_tables(path):
    if not path.is_file():
        raise CheckFailed(f"no model {path}")
    tables = {}
    pin = related = kind = table = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, related, kind, table = match.group(1), None, None, None
        elif match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*([a-z_]+)", line):
            kind = match.group(1)
        elif match := re.match(r"\s*([a-z_]+)\((scalar|template_\d+)\)", line):
            table = match.group(1)
        elif (match := re.match(r'\s*values\("([^"]+)"\)', line)) and related is not None:
            key = (pin, related, kind, table)
            if None in key:
                raise CheckFailed(f"{path}:{number}: values outside a named table")
            if key in tables:
                raise CheckFailed(f"{path}:{number}: a second table {key}")
            try:
                tables[key] = [float(value) for value in match.group(1).split(",")]
            except ValueError:
                raise CheckFailed(f"{path}:{number}: unparsed values") from None
    if not tables:
        raise CheckFailed(f"{path} holds no timing table")
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", type=Path, help="folder of the new models")
    parser.add_argument("old", type=Path, help="folder of the old models")
    parser.add_argument("--show", type=float, default=2.0, help="list the tables that changed by more (ps)")
    args = parser.parse_args()
    files = sorted(args.new.glob("gayal_dpc_*.lib"))
    if not files:
        raise CheckFailed(f"no models in {args.new}")
    largest = 0.0
    for path in files:
        new, old = read_tables(path), read_tables(args.old / path.name)
        if set(new) != set(old):
            raise CheckFailed(f"{path.name}: the tables differ, e.g. {sorted(set(new) ^ set(old))[:3]}")
        changes = {}
        for key in new:
            if len(new[key]) != len(old[key]):
                raise CheckFailed(f"{path.name}: {key} has {len(new[key])} values against {len(old[key])}")
            changes[key] = max(abs(a - b) for a, b in zip(new[key], old[key]))
        worst = max(changes, key=changes.get)
        largest = max(largest, changes[worst])
        print(f"{path.name}: {len(new)} tables, largest change {changes[worst]:.3f} ps at {' '.join(worst)}")
        for key in sorted(changes, key=changes.get, reverse=True):
            if changes[key] <= args.show:
                break
            print(f"    {changes[key]:7.3f} ps  {' '.join(key)}")
    print(f"COMPARE_MODELS {len(files)} models, largest change {largest:.3f} ps")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"COMPARE_MODELS FAIL: {error}")
        sys.exit(1)
