#!/usr/bin/env python3

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from jobserver import Slots  # noqa: E402

RESULT = re.compile(r"^tb_top: (\S+) (PASS|FAIL) \(seed (\d+), sim ([0-9.]+) us")
FOUR_STATE = re.compile(r"^four_state: (PASS|FAIL)(.*)$")


def test_key(name, seed, plant, args):
    fields = [args.binary_digest, name, str(seed), plant, str(args.timeout), str(args.stop_on_error)] + args.plusargs
    return hashlib.sha256("\0".join(fields).encode()).hexdigest()


def binary_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def kept_result(name, seed, plant, args):
    label = f"{name}+{plant}" if plant else name
    try:
        with open(os.path.join(args.logs, f"{label}.stamp")) as handle:
            stamp = json.load(handle)
    except (FileNotFoundError, ValueError):
        return None
    if stamp.get("key") != test_key(name, seed, plant, args) or not os.path.isfile(os.path.join(args.logs, f"{label}.log")):
        return None
    return label, stamp["result"], stamp["sim_us"], stamp["wall"], "kept" + (": " + stamp["cause"] if stamp["cause"] else "")


def run_one(name, seed, plant, args):
    if args.resume and name != "four_state" and args.binary_digest:
        kept = kept_result(name, seed, plant, args)
        if kept:
            return kept
    label, result, sim_us, wall, cause = run_test(name, seed, plant, args)

    # A test that ended with a result of its own, its time-out included, is
    # recorded for --resume. One ended by a signal from outside is not.
    if args.resume and name != "four_state" and args.binary_digest and not cause.startswith("ended by signal"):
        stamp = {"key": test_key(name, seed, plant, args), "result": result, "sim_us": sim_us, "wall": wall,
                 "cause": cause}
        path = os.path.join(args.logs, f"{label}.stamp")
        with open(path + ".tmp", "w") as handle:
            json.dump(stamp, handle)
        os.replace(path + ".tmp", path)
    return label, result, sim_us, wall, cause


def run_test(name, seed, plant, args):
    label = f"{name}+{plant}" if plant else name
    log_path = os.path.join(args.logs, f"{label}.log")
    start = time.monotonic()
    if args.resume:
        stamp_path = os.path.join(args.logs, f"{label}.stamp")
        if os.path.isfile(stamp_path):
            os.remove(stamp_path)
    if name == "four_state":
        command = ["sh", args.four_state, args.four_state_build]
    else:
        command = [args.binary, f"+test={name}", f"+seed={seed}"]
        if plant:
            command += [f"+plant={plant}"]
        if plant or args.stop_on_error:
            command += ["+stop_on_error"]
        command += [plusarg.replace("{label}", label) for plusarg in args.plusargs]
    if name != "four_state" and not os.path.exists(args.binary):
        with open(log_path, "w") as log:
            log.write(f"testbench binary {args.binary} was not built\n")
        return label, "FAIL", None, 0.0, "testbench not built"
    try:
        with open(log_path, "w") as log:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        returncode = completed.returncode
    except subprocess.TimeoutExpired:
        return label, "FAIL", None, time.monotonic() - start, f"killed after {args.timeout} s"
    wall = time.monotonic() - start
    if returncode < 0 and returncode not in (-6, -11):
        return label, "FAIL", None, wall, f"ended by signal {-returncode}"
    result, sim_us, cause = None, None, ""
    four_state_cause = ""
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    for line in lines:
        match = RESULT.match(line)
        if match and match.group(1) == name:
            result, sim_us = match.group(2), float(match.group(4))
        match = FOUR_STATE.match(line)
        if match and name == "four_state":
            result = match.group(1)
            four_state_cause = match.group(2).strip()
    if result is None:
        result = "FAIL"
        cause = f"no result line, exit code {returncode}"
    elif result == "FAIL":
        errors = [line for line in lines if "ERROR" in line or "error:" in line]
        cause = four_state_cause or (errors[0] if errors else "see log")
    elif returncode != 0:
        result, cause = "FAIL", f"exit code {returncode}"
    # A planted fault must make the test fail with a reported error
    if plant:
        errors = [line for line in lines if "ERROR" in line]
        if result == "FAIL" and errors and match_result(lines, name):
            result, cause = "PASS", "caught: " + errors[0]
        else:
            result, cause = "FAIL", "planted fault not caught"
    return label, result, sim_us, wall, cause


def match_result(lines, name):
    return any(RESULT.match(line) and RESULT.match(line).group(1) == name for line in lines)


def read_durations(path):
    durations = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                durations[fields[0]] = float(fields[1])
    return durations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--list", required=True, help="lines of test name and seed")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="most tests at once, also under a make jobserver")
    parser.add_argument("--durations", help="wall seconds per test, to start the longest first")
    parser.add_argument("--timeout", type=int, default=900, help="wall seconds per test")
    parser.add_argument("--four-state", default="tb/four_state/run.sh")
    parser.add_argument("--four-state-build", default="build/tb/four_state")
    parser.add_argument("--only", nargs="*", help="run only these tests")
    parser.add_argument("--stop-on-error", action="store_true", help="end each test at its first reported error")
    parser.add_argument("--plusargs", nargs="*", default=[], help="added to every test's command; {label} is the test")
    parser.add_argument("--resume", action="store_true",
                        help="keep the result of a test already run with the same binary, seed and arguments")
    args = parser.parse_args()
    args.binary_digest = binary_digest(args.binary) if args.resume and os.path.isfile(args.binary) else None

    tests = []
    with open(args.list) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if args.only and fields[0] not in args.only:
                continue
            tests.append((fields[0], int(fields[1]) if len(fields) > 1 else 1, fields[2] if len(fields) > 2 else ""))
    os.makedirs(args.logs, exist_ok=True)

    # Longest first, so that no long test starts last; a test missing from
    # the list counts as the longest
    if args.durations:
        durations = read_durations(args.durations)
        tests.sort(key=lambda test: -durations.get(test[0], float("inf")))

    results = []
    slots = Slots(args.jobs)
    running = threading.BoundedSemaphore(max(1, args.jobs))
    printing = threading.Lock()

    def run_in_slot(test, token):
        try:
            name, result, sim_us, wall, cause = run_one(*test, args)
        finally:
            slots.release(token)
            running.release()
        sim = f"{sim_us:9.1f} us" if sim_us is not None else "        - us"
        with printing:
            print(f"{name:28s} {result}  sim {sim}  wall {wall:6.1f} s  {cause}", flush=True)
            results.append(result)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = []
        for test in tests:
            running.acquire()
            futures.append(pool.submit(run_in_slot, test, slots.acquire()))
        for future in futures:
            future.result()

    passed = results.count("PASS")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
