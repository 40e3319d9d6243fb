#!/usr/bin/env python3
"""Compare a test run with the listed misses: every failure must be listed, and every listed miss must still fail."""
import re
import sys

LINE = re.compile(r"^(test_\w+|four_state)\s+(PASS|FAIL)\b")


def main():
    run_path, misses_path, list_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    results = {}
    with open(run_path, errors="replace") as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                results[match.group(1)] = match.group(2)
    listed = {}
    with open(misses_path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                listed[name] = reason.strip()
    if not results:
        sys.exit("check_misses: no test results found")
    # A runner that stops early must not leave a test of its list unseen
    expected = set()
    for path in list_paths:
        with open(path) as handle:
            expected.update(line.split()[0] for line in handle if line.strip() and not line.startswith("#"))

    problems = []
    for name, result in sorted(results.items()):
        if result == "FAIL" and name not in listed:
            problems.append(f"{name} failed and is not a listed miss")
        if result == "PASS" and name in listed:
            problems.append(f"{name} passes but is listed as a miss; take it off the list")
    for name in sorted(set(listed) - set(results)):
        problems.append(f"{name} is listed as a miss but did not run")
    for name in sorted(expected - set(results)):
        problems.append(f"{name} is in the test lists but has no result")

    passed = sum(1 for result in results.values() if result == "PASS")
    failed = len(results) - passed
    for name in sorted(listed):
        if results.get(name) == "FAIL":
            print(f"listed miss: {name}: {listed[name]}")
    for problem in problems:
        print(f"check_misses: {problem}")
    print(f"tests: {passed} pass, {failed} fail, of which {failed - len([p for p in problems if 'not a listed' in p])} listed, {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
