#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed."""
import hashlib
import os
import subprocess
import sys

USAGE = "usage: stage.py STAMP [--out FILE]... [--inputs-from LIST]... [--keep-status] [INPUT]... -- COMMAND..."


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def read_stamp(stamp):
    try:
        with open(stamp) as handle:
            fields = handle.read().split()
    except FileNotFoundError:
        return None, None
    if len(fields) == 1:
        return fields[0], 0
    if len(fields) == 2 and fields[1].isdigit():
        return fields[0], int(fields[1])
    return None, None


def main():
    args = sys.argv[1:]
    if "--" not in args:
        sys.exit(USAGE)
    split = args.index("--")
    head, command = args[:split], args[split + 1:]
    if not head or not command:
        sys.exit(USAGE)
    stamp, rest = head[0], head[1:]
    outputs, inputs, keep_status = [], [], False
    while rest:
        item = rest.pop(0)
        if item == "--out":
            outputs.append(rest.pop(0))
        elif item == "--inputs-from":
            with open(rest.pop(0)) as listing:
                inputs += [line.strip() for line in listing if line.strip()]
        elif item == "--keep-status":
            keep_status = True
        else:
            inputs.append(item)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage.py: missing input {missing[0]}")
    key = digest(inputs, command)

    # A finished stage with the same inputs is not run again. With
    # --keep-status its recorded exit status is part of the result, so a stage
    # that ended with a failure (a route that missed a clock, or one stopped
    # by its time limit) counts as finished too.
    recorded, status = read_stamp(stamp)
    if recorded == key and all(os.path.isfile(out) for out in outputs):
        print(f"stage.py: {stamp} is up to date" + (f", exit status {status} kept" if keep_status else ""))
        return 0
    if os.path.isfile(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    code = result.returncode

    # A stage ended by a signal, or by a shell that reports one, did not
    # finish and leaves no stamp
    if code < 0 or code >= 128:
        print(f"stage.py: {stamp}: command ended by a signal (status {code}), not recorded", file=sys.stderr)
        return 1
    if code != 0 and not keep_status:
        return code
    for out in outputs:
        if not os.path.isfile(out):
            sys.exit(f"stage.py: command did not write {out}")
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(f"{key} {code}\n")
    os.replace(stamp + ".tmp", stamp)
    if keep_status and code != 0:
        print(f"stage.py: {stamp}: exit status {code} recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
