#!/usr/bin/env python3
"""Bad case: the top's slow SPEF with the wire into u_part2's vel_v[7] made slow enough to miss setup."""
import re
import sys
from pathlib import Path

CORNER = "slow_1p08V_125C"
INSTANCE = "u_part2"
PORT = "vel_v"
BIT = 7
WIDTH = 16
SCALE = 20.0


def main():
    netlist, spef, target = Path(sys.argv[1]), Path(sys.argv[2].replace("CORNER", CORNER)), Path(sys.argv[3])

    # The top net on the chosen partition pin
    text = netlist.read_text()
    instance = re.search(rf"\btre_partition\s+{INSTANCE}\s*\(", text)
    if not instance:
        sys.exit(f"no instance {INSTANCE} in {netlist}")
    port = re.compile(rf"\.{PORT}\(\{{([^}}]*)\}}\)").search(text, instance.end())
    if not port:
        sys.exit(f"no concatenation on {INSTANCE}/{PORT} in {netlist}")
    nets = [net.strip().lstrip("\\") for net in port.group(1).split(",")]
    if len(nets) != WIDTH:
        sys.exit(f"{INSTANCE}/{PORT} has {len(nets)} bits, expected {WIDTH}")
    net = nets[WIDTH - 1 - BIT]

    # Its resistance and capacitance, SCALE times over
    text = spef.read_text()
    names = {name: key for key, name in re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M)}
    escaped = re.sub(r"([\[\]./])", r"\\\1", net)
    key = names.get(net) or names.get(escaped)
    if not key:
        sys.exit(f"no net {net} in {spef}")
    block = re.compile(rf"^\*D_NET {re.escape(key)} \S+\n.*?^\*END$", re.M | re.S).search(text)
    lines = []
    section = None
    for line in block.group(0).splitlines():
        words = line.split()
        if line.startswith("*D_NET"):
            line = f"{words[0]} {words[1]} {float(words[2]) * SCALE:.6g}"
        elif line.startswith("*"):
            section = words[0]
        elif section in ("*CAP", "*RES") and len(words) >= 3:
            line = " ".join(words[:-1] + [f"{float(words[-1]) * SCALE:.6g}"])
        lines.append(line)
    target.mkdir(parents=True, exist_ok=True)
    (target / f"{CORNER}.spef").write_text(text[:block.start()] + "\n".join(lines) + text[block.end():])
    print(f"{target}/{CORNER}.spef: net {net} on {INSTANCE}/{PORT}[{BIT}] at {SCALE:g} times its R and C")


if __name__ == "__main__":
    main()
