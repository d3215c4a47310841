#!/usr/bin/env python3
"""Run-time copy of the kit's cell models with one plain path per input and output pin."""

import re
import sys

PATH = re.compile(
    r"^\s*(?:ifnone\s+|if\s*\((?P<condition>[^;]*?)\)\s+)?"
    r"\(\s*(?:(?:posedge|negedge)\s+)?(?P<source>\w+)\s*=>\s*\(?\s*(?P<target>\w+)\s*(?::[^)]*)?\)?\s*\)\s*=",
    re.S,
)


def rewrite(block):
    """Specify block with each module path once, unconditional and without an edge."""
    paths = []
    checks = []
    for statement in block.split(";"):
        if not statement.strip():
            continue
        if statement.strip().startswith("$"):
            checks.append(statement.strip())
            continue
        match = PATH.match(statement)
        if not match:
            raise SystemExit("icarus_cells: cannot read specify statement: %s" % " ".join(statement.split()))
        pair = (match.group("source"), match.group("target"))
        if pair not in paths:
            paths.append(pair)
    lines = ["\t\t(%s => %s) = (0.0,0.0);" % pair for pair in paths]
    lines += ["\t\t%s;" % check for check in checks]
    return "\n" + "\n".join(lines) + "\n\t"


def main():
    source, copy = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Icarus rejects an ifnone path beside an edge-sensitive one, and its SDF
    # reader takes no COND, so every conditional or edge-sensitive path becomes
    # the plain path that an unconditional IOPATH annotates.
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        return match.group(1) + rewrite(match.group(2)) + match.group(3)

    text = re.sub(r"(\bspecify\b)(.*?)(\bendspecify\b)", replace, text, flags=re.S)
    if count == 0:
        raise SystemExit("icarus_cells: no specify block in %s" % source)

    # SDF delays come in 0.1 ps steps, and a 10 ps precision would move every pulse edge
    text, scales = re.subn(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", text)
    if scales == 0:
        raise SystemExit("icarus_cells: no 1ns/10ps timescale in %s" % source)
    with open(copy, "w") as handle:
        handle.write(text)
    print("icarus_cells: %d specify blocks rewritten into %s" % (count, copy))


if __name__ == "__main__":
    main()
