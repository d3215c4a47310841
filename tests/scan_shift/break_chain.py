#!/usr/bin/env python3
"""Copy a netlist with scan connections cut or swapped, or a clock gate's test enable tied low."""

import argparse
import json
import re
import sys


def instance_span(text, name):
    """Start and end of the statement that instantiates NAME."""
    for written in ("\\" + name + " ", name + " "):
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.end())
    raise SystemExit("break: no instance %s" % name)


def pin_span(text, name, pin):
    """Start and end of the connection inside .PIN( )."""
    start, end = instance_span(text, name)
    match = re.compile(r"\.%s\s*\(" % re.escape(pin)).search(text, start, end)
    if not match:
        raise SystemExit("break: %s has no pin %s" % (name, pin))
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def connection(text, name, pin, bit):
    """Span of one bit's net in a scalar or concatenated connection."""
    start, end = pin_span(text, name, pin)
    if bit is None:
        return start, end
    inner = text[start:end].strip()
    if not inner.startswith("{"):
        raise SystemExit("break: %s.%s is not a concatenation" % (name, pin))
    opening = text.index("{", start)
    items = []
    item_start = opening + 1
    for position in range(opening + 1, end):
        if text[position] in ",}":
            items.append((item_start, position))
            item_start = position + 1
    width = len(items)
    return items[width - 1 - bit]


def middle_flop(chain):
    if not chain["flops"]:
        raise SystemExit("break: chain %d has no flop of its own" % chain["chain"])
    return chain["flops"][len(chain["flops"]) // 2]


def scan_input(chain):
    """The connection that feeds a chain's middle flop, or its partition's scan_in bit."""
    if chain["flops"]:
        return middle_flop(chain), "SCD", None
    block, _, bit = chain["segments"][0].split()
    return block, "scan_in", int(bit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("trace")
    parser.add_argument("out")
    parser.add_argument("--cut", type=int, action="append", default=[])
    parser.add_argument("--swap", action="append", default=[])
    parser.add_argument("--gate", action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.trace) as handle:
        chains = {chain["chain"]: chain for chain in json.load(handle)["chains"]}

    # Edits are applied from the end of the file, so earlier spans stay valid
    edits = []
    broken = []
    for index in arguments.cut:
        name = middle_flop(chains[index])
        start, end = pin_span(text, name, "SCD")
        edits.append((start, end, ""))
        broken.append(index)
        print("break: chain %d cut at %s.SCD (%s)" % (index, name, text[start:end].strip()))
    for pair in arguments.swap:
        first, second = (int(index) for index in pair.split(","))
        spans = [connection(text, *scan_input(chains[index])) for index in (first, second)]
        nets = [text[start:end] for start, end in spans]
        edits.append((spans[0][0], spans[0][1], nets[1]))
        edits.append((spans[1][0], spans[1][1], nets[0]))
        broken += [first, second]
        print("break: chains %d and %d swap scan inputs %s and %s"
              % (first, second, nets[0].strip(), nets[1].strip()))

    # The trace still passes such a copy, so only the shift can catch it
    for name in arguments.gate:
        start, end = pin_span(text, name, "SCE")
        edits.append((start, end, "1'b0"))
        gated = [index for index, chain in chains.items() if name in chain["gates"]]
        if not gated:
            raise SystemExit("break: no chain is clocked through %s" % name)
        broken += gated
        print("break: %s test enable tied low (%s), chains %s" % (name, text[start:end].strip(), gated))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(",".join(str(index) for index in sorted(set(broken))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
