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
    "logical_or_to_and": (r"\|\|", "&&"),
    "drop_not": (r"!(?!=)", ""),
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
    if os.path.isfile(args.table):
        rows = read_rows(args.table)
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
    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"mutants: {len(rows)} rows in {args.table}")


def apply(row, root):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, text in enumerate(lines) if text == row["line"]]
    if len(matches) != 1:
        sys.exit(f"mutants: row {row['id']}: line found {len(matches)} times in {row['file']}; "
                 "the row must be brought to the line's new text")
    # An operator written name@k acts on the k-th match of its pattern on the line
    name, _, nth = row["operator"].partition("@")
    nth = int(nth) if nth else 1
    if name not in OPERATORS:
        sys.exit(f"mutants: row {row['id']}: unknown operator {row['operator']}")
    pattern, replacement = OPERATORS[name]
    text = lines[matches[0]]
    code, _, comment = text.partition("//")
    if name == "site_move":
        match = re.search(pattern, code)
        moved = f'SITE "{match.group(1)}{int(match.group(2)) % 19 + 1}"'
        mutated = code[:match.start()] + moved + code[match.end():]
    else:
        found = list(re.finditer(pattern, code))
        if len(found) < nth:
            sys.exit(f"mutants: row {row['id']}: operator {row['operator']} does not apply")
        match = found[nth - 1]
        mutated = code[:match.start()] + replacement + code[match.end():]
    lines[matches[0]] = mutated + ("//" + comment if comment else "")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


TEST_LINE = re.compile(r"^(test_\w+|four_state)\s+(PASS|FAIL)\b")


def outcomes(text):
    return {match.group(1): match.group(2) for match in map(TEST_LINE.match, text.splitlines()) if match}


def passing(text):
    return {name for name, result in outcomes(text).items() if result == "PASS"}


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def row_tests(row, seeds):
    """Tests named in a check of the form sim_upgrade:test_a+test_b, with their listed seeds."""
    _, _, names = row["check"].partition(":")
    tests = []
    for name in filter(None, names.split("+")):
        if name not in seeds:
            sys.exit(f"mutants: row {row['id']}: test {name} has no seed in the seed list")
        tests.append((name, seeds[name]))
    return tests


def read_seeds(path):
    seeds = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and not fields[0].startswith("#"):
                seeds[fields[0]] = fields[1]
    return seeds


def list_tests(args):
    seeds = read_seeds(args.seeds)
    names = {}
    for path in [args.table] + ([args.missed] if args.missed else []):
        for row in read_rows(path):
            names.update(row_tests(row, seeds))
    if not names:
        sys.exit(f"mutants: no named test in {args.table}")
    for name in sorted(names):
        print(f"{name} {names[name]}")


def table_rows(args):
    rows = [(row, False) for row in read_rows(args.table)]
    if args.missed:
        rows += [(row, True) for row in read_rows(args.missed)]
    if not rows:
        sys.exit("mutants: empty table")
    return rows


def run(args):
    rows = table_rows(args)
    seeds = read_seeds(args.seeds)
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
            kind = row["check"].partition(":")[0]
            command = {"sim": args.sim, "sim_upgrade": args.sim_upgrade}.get(kind, args.pins)
            tests = row_tests(row, seeds)
            if tests:
                with open(os.path.join(work, "mutant_tests.txt"), "w") as handle:
                    handle.writelines(f"{name} {seed}\n" for name, seed in tests)
                command = command.replace("{list}", "mutant_tests.txt")
            result = subprocess.run(command, shell=True, cwd=work,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        finally:
            slots.release(token)
        with open(os.path.join(work, "check.log"), "w") as handle:
            handle.write(result.stdout)
        built = "testbench not built" not in result.stdout and "was not built" not in result.stdout
        return {"row": row, "returncode": result.returncode, "outcomes": outcomes(result.stdout),
                "built": built, "tests": [name for name, _ in tests]}

    # Every row runs side by side, each on a job slot of its own; the upgrade
    # testbench rows have the longest test runs, so they start first
    order = sorted((row for row, _ in rows), key=lambda row: {"sim_upgrade": 0, "sim": 1}.get(
        row["check"].partition(":")[0], 2))
    slots = Slots(args.jobs or len(order))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(order)) as pool:
        futures = [pool.submit(check_row, row, slots.acquire()) for row in order]
        results = [future.result() for future in futures]
    with open(results_path, "w") as handle:
        json.dump(results, handle, indent=1)
    print(f"mutants: {len(results)} planted bugs run, results in {results_path}")


def judge(args):
    rows = table_rows(args)
    with open(os.path.join(args.build, "results.json")) as handle:
        results = {result["row"]["id"]: result for result in json.load(handle)}
    # A planted bug in the RTL counts as caught only when a test that passes
    # on the unchanged design fails on the copy, since some tests are known misses
    with open(args.baseline) as handle:
        baseline = passing(handle.read())
    if not baseline:
        sys.exit(f"mutants: no passing test in {args.baseline}")

    def verdict(row):
        result = results.get(row["id"])
        if result is None or result["row"] != row:
            return None, "not run as the table has it"
        if row["check"].partition(":")[0] in ("sim", "sim_upgrade"):
            # A copy that does not build fails every test, which is no catch
            if not result["built"]:
                return None, "the copy did not build"
            ran = result["outcomes"]
            if not ran:
                return None, "the check printed no test result"
            missing = [name for name in result["tests"] if name not in ran]
            if missing:
                return None, f"no result for {', '.join(missing)}"
            lost = sorted(name for name, outcome in ran.items() if outcome == "FAIL" and name in baseline)
            return bool(lost), ", ".join(lost[:3])
        return result["returncode"] != 0, "pin check"

    caught, missed, broken = 0, 0, 0
    for row, listed_miss in rows:
        detected, detail = verdict(row)
        label = f"mutant {row['id']} ({row['operator']} in {row['file']})"
        if detected is None:
            broken += 1
            print(f"{label}: no verdict, {detail}")
        elif detected and not listed_miss:
            caught += 1
            print(f"{label}: caught by {detail}")
        elif not detected and listed_miss:
            caught += 1
            print(f"{label}: listed miss, still not caught by {row['check']}")
        elif detected:
            missed += 1
            print(f"{label}: listed miss now caught by {detail}; move it to {args.table}")
        else:
            missed += 1
            print(f"{label}: NOT caught by {row['check']}")
    print(f"planted bugs: {caught} passed, {missed} failed, {broken} without a verdict")
    sys.exit(1 if missed or broken else 0)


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
    parser_draw.add_argument("--table", default=TABLE)
    parser_list = sub.add_parser("list", help="the tests that a table's rows name, with their seeds")
    parser_list.add_argument("--table", default=TABLE)
    parser_list.add_argument("--missed", help="table of listed misses")
    parser_list.add_argument("--seeds", default="tests/cases/tb/upgrade_full.txt")
    parser_run = sub.add_parser("run")
    parser_run.add_argument("--build", default="build/mutants")
    parser_run.add_argument("--jobs", type=int, default=0, help="rows side by side without a jobserver; 0 for all")
    parser_run.add_argument("--sim", required=True)
    parser_run.add_argument("--sim-upgrade", required=True)
    parser_run.add_argument("--pins", required=True)
    parser_run.add_argument("--table", default=TABLE)
    parser_run.add_argument("--missed", help="table of listed misses: rows whose test is known not to catch them")
    parser_run.add_argument("--seeds", default="tests/cases/tb/upgrade_full.txt",
                            help="test list whose seeds the rows' named tests run with")
    parser_judge = sub.add_parser("judge")
    parser_judge.add_argument("--build", default="build/mutants")
    parser_judge.add_argument("--baseline", required=True, help="test runner output of the unchanged design")
    parser_judge.add_argument("--table", default=TABLE)
    parser_judge.add_argument("--missed", help="table of listed misses")
    args = parser.parse_args()
    {"draw": draw, "list": list_tests, "run": run, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
