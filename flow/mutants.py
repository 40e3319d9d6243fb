#!/usr/bin/env python3
"""Planted-bug check: draw faults into a table, then prove the checks catch each one."""
import argparse
import concurrent.futures
import csv
import json
import os
import random
import re
import shutil
import subprocess
import sys

from jobserver import Slots

TABLE = "tests/mutants/table.csv"
FIELDS = ["id", "file", "line", "operator", "check"]

# Each operator turns one occurrence of a pattern on the drawn line into a fault
OPERATORS = {
    "equal_to_unequal": (r"==", "!="),
    "unequal_to_equal": (r"!=", "=="),
    "and_to_or": (r"(?<![&|])&(?![&|])", "|"),
    "logical_and_to_or": (r"&&", "||"),
    "less_to_less_equal": (r"(?<![<=])<(?![<=])", "<="),
    "drop_inversion": (r"~(?=[A-Za-z_(])", ""),
    "increment_to_decrement": (r"\+ *1'b1", "- 1'b1"),
    "reset_value_flip": (r"<= *1'b0;", "<= 1'b1;"),
    "site_move": (r'SITE "([A-Z])(\d+)"', None),
    "io_type_to_lvcmos33": (r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
    "lvds_to_lvcmos25": (r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
}

RTL_OPERATORS = [name for name in OPERATORS if name not in ("site_move", "io_type_to_lvcmos33", "lvds_to_lvcmos25")]
LPF_OPERATORS = ["site_move", "io_type_to_lvcmos33", "lvds_to_lvcmos25"]


def candidate_lines(path, operators):
    result = []
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            code = text.split("//", 1)[0]
            if not code.strip() or code.strip().startswith(("`", "#")):
                continue
            for name in operators:
                if re.search(OPERATORS[name][0], code):
                    result.append((text, name))
    return result


def draw(args):
    rows = []
    if os.path.isfile(TABLE):
        with open(TABLE) as handle:
            rows = list(csv.DictReader(handle))
    rng = random.Random(args.seed + len(rows))
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    taken = {(row["file"], row["line"]) for row in rows}

    def add(files, operators, check, count):
        nonlocal next_id
        pool = []
        for path in files:
            for text, name in candidate_lines(path, operators):
                if (path, text) not in taken:
                    pool.append((path, text, name))
        for path, text, name in rng.sample(pool, count):
            rows.append({"id": str(next_id), "file": path, "line": text, "operator": name, "check": check})
            taken.add((path, text))
            next_id += 1

    rtl = sorted(os.path.join(root, name) for root, _, names in os.walk(args.only or "rtl")
                 for name in names if name.endswith(".v") and root not in args.exclude)
    add(rtl, RTL_OPERATORS, args.check, args.rtl)
    add(["constraints/linecard.lpf"], LPF_OPERATORS, "pins", args.lpf)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"mutants: {len(rows)} rows in {TABLE}")


def apply(row, root):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, text in enumerate(lines) if text == row["line"]]
    if len(matches) != 1:
        sys.exit(f"mutants: row {row['id']}: line found {len(matches)} times in {row['file']}; "
                 "the row must be brought to the line's new text")
    pattern, replacement = OPERATORS[row["operator"]]
    text = lines[matches[0]]
    code, _, comment = text.partition("//")
    if row["operator"] == "site_move":
        match = re.search(pattern, code)
        moved = f'SITE "{match.group(1)}{int(match.group(2)) % 19 + 1}"'
        mutated = code[:match.start()] + moved + code[match.end():]
    else:
        mutated, count = re.subn(pattern, replacement, code, count=1)
        if count != 1:
            sys.exit(f"mutants: row {row['id']}: operator {row['operator']} does not apply")
    lines[matches[0]] = mutated + ("//" + comment if comment else "")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


TEST_LINE = re.compile(r"^(test_\w+|four_state)\s+(PASS|FAIL)\b")


def outcomes(text):
    return {match.group(1): match.group(2) for match in map(TEST_LINE.match, text.splitlines()) if match}


def passing(text):
    return {name for name, result in outcomes(text).items() if result == "PASS"}


def run(args):
    with open(TABLE) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("mutants: empty table")
    os.makedirs(args.build, exist_ok=True)
    results_path = os.path.join(args.build, "results.json")
    if os.path.exists(results_path):
        os.remove(results_path)

    def check_row(row, token):
        try:
            work = os.path.join(args.build, f"mutant{row['id']}")
            shutil.rmtree(work, ignore_errors=True)
            shutil.copytree(".", work, ignore=shutil.ignore_patterns("build", ".git"), symlinks=False)
            apply(row, work)
            command = {"sim": args.sim, "sim_upgrade": args.sim_upgrade}.get(row["check"], args.pins)
            result = subprocess.run(command, shell=True, cwd=work,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        finally:
            slots.release(token)
        with open(os.path.join(work, "check.log"), "w") as handle:
            handle.write(result.stdout)
        return {"row": row, "returncode": result.returncode, "outcomes": outcomes(result.stdout)}

    # Every row runs side by side, each on a job slot of its own; the upgrade
    # testbench rows have the longest test runs, so they start first
    order = sorted(rows, key=lambda row: {"sim_upgrade": 0, "sim": 1}.get(row["check"], 2))
    slots = Slots(len(rows))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(rows)) as pool:
        futures = [pool.submit(check_row, row, slots.acquire()) for row in order]
        results = [future.result() for future in futures]
    with open(results_path, "w") as handle:
        json.dump(results, handle, indent=1)
    print(f"mutants: {len(results)} planted bugs run, results in {results_path}")


def judge(args):
    with open(TABLE) as handle:
        rows = list(csv.DictReader(handle))
    with open(os.path.join(args.build, "results.json")) as handle:
        results = {result["row"]["id"]: result for result in json.load(handle)}
    if not rows:
        sys.exit("mutants: empty table")
    # A planted bug in the RTL counts as caught only when a test that passes
    # on the unchanged design fails on the copy, since some tests are known misses
    with open(args.baseline) as handle:
        baseline = passing(handle.read())
    if not baseline:
        sys.exit(f"mutants: no passing test in {args.baseline}")
    caught, missed = 0, 0
    for row in rows:
        result = results.get(row["id"])
        if result is None or result["row"] != row:
            sys.exit(f"mutants: row {row['id']} was not run as the table has it")
        if row["check"] in ("sim", "sim_upgrade"):
            ran = result["outcomes"]
            if not ran:
                sys.exit(f"mutants: row {row['id']}: the check printed no test result")
            lost = sorted(name for name, outcome in ran.items() if outcome == "FAIL" and name in baseline)
            detected, detail = bool(lost), ", ".join(lost[:3])
        else:
            detected, detail = result["returncode"] != 0, "pin check"
        if detected:
            caught += 1
            print(f"mutant {row['id']} ({row['operator']} in {row['file']}): caught by {detail}")
        else:
            missed += 1
            print(f"mutant {row['id']} ({row['operator']} in {row['file']}): NOT caught by {row['check']}")
    print(f"planted bugs: {caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    parser_draw = sub.add_parser("draw")
    parser_draw.add_argument("--seed", type=int, default=48611)
    parser_draw.add_argument("--rtl", type=int, default=3)
    parser_draw.add_argument("--lpf", type=int, default=1)
    parser_draw.add_argument("--exclude", nargs="*", default=["rtl/top", "rtl/retx"])
    parser_draw.add_argument("--only", help="draw only from this folder")
    parser_draw.add_argument("--check", default="sim", help="sim (shipping testbench) or sim_upgrade")
    parser_run = sub.add_parser("run")
    parser_run.add_argument("--build", default="build/mutants")
    parser_run.add_argument("--sim", required=True)
    parser_run.add_argument("--sim-upgrade", required=True)
    parser_run.add_argument("--pins", required=True)
    parser_judge = sub.add_parser("judge")
    parser_judge.add_argument("--build", default="build/mutants")
    parser_judge.add_argument("--baseline", required=True, help="test runner output of the unchanged design")
    args = parser.parse_args()
    {"draw": draw, "run": run, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
