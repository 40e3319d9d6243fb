#!/usr/bin/env python3
"""Digest of a flattened yosys JSON netlist that does not depend on the
names yosys makes up or on the order of its objects.

Every net bit starts from its public names, or none, and every cell from its
type, parameters and attributes. Each round then labels a cell by the labels
of the bits on its ports, and a bit by its old label and the cells and ports
it meets. The digest covers the final cell labels, the public nets with
their bit labels, the ports and the extra files given (the pin constraints).
"""
import argparse
import hashlib
import json
import re
import sys

ROUNDS = 6
SKIPPED_ATTRIBUTES = ("src", "hdlname")
ENUMERATED = re.compile(r"_[0-9]+_")         # names from rename -enumerate


def hidden(name, net):
    return bool(net.get("hide_name", 0)) or ENUMERATED.fullmatch(name) is not None


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()[:32]


def attributes(items):
    return sorted((key, str(value)) for key, value in items.items() if key not in SKIPPED_ATTRIBUTES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("extra", nargs="*")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if list(modules) != [args.top]:
        sys.exit(f"logic_canon: expected the flattened module {args.top} alone, found {sorted(modules)}")
    module = modules[args.top]

    # NET BITS
    names = {}
    public = []
    for name, net in module["netnames"].items():
        if hidden(name, net):
            continue
        labels = []
        for index, bit in enumerate(net["bits"]):
            labels.append(bit)
            if isinstance(bit, int):
                names.setdefault(bit, []).append(f"{name}[{index}]")
        public.append((name, labels, attributes(net.get("attributes", {}))))
    for name, net in module["netnames"].items():
        if hidden(name, net) and attributes(net.get("attributes", {})):
            # an initial value sits on the wire, named or not
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, []).append("attr:" + repr(attributes(net["attributes"])) + f"[{index}]")

    # A memory initialization's PRIORITY comes from yosys's object counter,
    # and only its order among the initializations of one memory matters
    inits = {}
    for cell in module["cells"].values():
        if cell["type"] == "$meminit_v2":
            inits.setdefault(cell["parameters"]["MEMID"], []).append(int(cell["parameters"]["PRIORITY"], 2))
    rank = {memid: {value: index for index, value in enumerate(sorted(values))} for memid, values in inits.items()}

    def parameters(cell):
        items = dict(cell.get("parameters", {}))
        if cell["type"] == "$meminit_v2":
            items["PRIORITY"] = rank[items["MEMID"]][int(items["PRIORITY"], 2)]
        return sorted((key, str(value)) for key, value in items.items())

    label = {}
    cells = []
    uses = {}
    for cell in module["cells"].values():
        base = digest(repr((cell["type"], parameters(cell), attributes(cell.get("attributes", {})))))
        ports = sorted(cell["connections"].items())
        cells.append((base, ports))
        for port, bits in ports:
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label.setdefault(bit, digest(repr(sorted(names.get(bit, [])))))
                    uses.setdefault(bit, []).append((len(cells) - 1, port, index))
    for name, labels, _ in public:
        for bit in labels:
            if isinstance(bit, int):
                label.setdefault(bit, digest(repr(sorted(names.get(bit, [])))))

    def bit_label(bit):
        return label[bit] if isinstance(bit, int) else "const:" + bit

    # REFINEMENT
    cell_label = []
    for _ in range(ROUNDS):
        cell_label = [digest(repr((base, [(port, [bit_label(bit) for bit in bits]) for port, bits in ports])))
                      for base, ports in cells]
        label = {bit: digest(repr((old, sorted((cell_label[cell], port, index) for cell, port, index
                                                in uses.get(bit, [])))))
                 for bit, old in label.items()}

    # DIGEST
    summary = hashlib.sha256()
    for text in sorted(cell_label):
        summary.update(text.encode() + b"\n")
    for name, labels, attrs in sorted(public, key=lambda item: item[0]):
        summary.update(repr((name, [bit_label(bit) for bit in labels], attrs)).encode() + b"\n")
    for name, port in sorted(module["ports"].items()):
        summary.update(repr((name, port["direction"], len(port["bits"]))).encode() + b"\n")
    for path in args.extra:
        with open(path, "rb") as handle:
            summary.update(handle.read())
    print(summary.hexdigest())


if __name__ == "__main__":
    main()
