import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ebr_place import PlacementError, RULES, assign, natural, rule_of  # noqa: E402


class InputError(Exception):
    pass


def read_rows(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != columns:
            raise InputError(f"{path}: header {header} is not {columns}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise InputError(f"{path}:{number}: cannot parse {row}")
            rows.append(row)
    return rows


def coordinate(path, number, text):
    try:
        return int(text)
    except ValueError:
        raise InputError(f"{path}:{number}: coordinate {text!r} is not a number") from None


def main():
    parser = argparse.ArgumentParser(description="Count the EBRs that the placer moved from their assigned site")
    parser.add_argument("placement", help="placement.csv from flow/dump_placement.py")
    parser.add_argument("assignment", help="assignment that flow/ebr_place.py wrote (EBR_ASSIGNMENT)")
    args = parser.parse_args()

    # READ
    try:
        placed = {}
        for number, (x, y, name, kind) in enumerate(read_rows(args.placement, ["x", "y", "cell", "type"]), start=2):
            if kind == "DP16KD":
                placed[name] = (coordinate(args.placement, number, x), coordinate(args.placement, number, y))
        assigned = {}
        for number, (name, rule, x, y) in enumerate(read_rows(args.assignment, ["cell", "rule", "x", "y"]), start=2):
            assigned[name] = (rule, coordinate(args.assignment, number, x), coordinate(args.assignment, number, y))
    except InputError as error:
        print(f"ebr_check: FAIL: {error}")
        return 2
    if not placed:
        print(f"ebr_check: FAIL: {args.placement} holds no DP16KD cell")
        return 2

    errors = []

    # RULES
    # Both files are judged against the rules, so a stale assignment or an
    # EBR that no rule names fails here even if the placer kept it.
    unmatched = sorted((name for name in set(placed) | set(assigned) if rule_of(name) is None), key=natural)
    for name in unmatched:
        errors.append(f"{name} matches no placement rule")
    if not unmatched:
        try:
            expected = assign(list(placed))
        except PlacementError as error:
            expected = {}
            errors.append(str(error))
        for name in sorted(set(expected) | set(assigned), key=natural):
            if expected.get(name) != assigned.get(name):
                errors.append(f"{name}: assignment {assigned.get(name)} differs from the rules' {expected.get(name)}")

    # PLACEMENT
    moved = 0
    for name in sorted(assigned, key=natural):
        rule, x, y = assigned[name]
        if name not in placed:
            errors.append(f"{name} ({rule}) is not in the placement")
        elif placed[name] != (x, y):
            moved += 1
            errors.append(f"{name} ({rule}) moved from ({x},{y}) to {placed[name]}")

    counts = {}
    for rule, _, _ in assigned.values():
        counts[rule] = counts.get(rule, 0) + 1
    print("ebr_check: " + ", ".join(f"{rule} {counts.get(rule, 0)}" for rule, _, _ in RULES))
    print(f"ebr_check: {len(placed)} EBRs placed, {len(assigned)} assigned, {moved} moved, "
          f"{len(unmatched)} without a rule")
    for error in errors:
        print(f"ebr_check: {error}")
    if errors:
        print("ebr_check: FAIL")
        return 1
    print("ebr_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
