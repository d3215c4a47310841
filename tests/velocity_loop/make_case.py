#!/usr/bin/env python3
"""Bad case: a copy of the top's netlist with one more register in front of u_part2's vel_v[5]."""
import re
import sys
from pathlib import Path

INSTANCE = "u_part2"
PORT = "vel_v"
BIT = 5
WIDTH = 16


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()

    # The net on the chosen port bit
    instance = re.search(rf"\btre_partition\s+{INSTANCE}\s*\(", text)
    if not instance:
        sys.exit(f"no instance {INSTANCE} in {source}")
    port = re.compile(rf"\.{PORT}\(\{{([^}}]*)\}}\)").search(text, instance.end())
    if not port:
        sys.exit(f"no concatenation on {INSTANCE}/{PORT} in {source}")
    nets = [net.strip() for net in port.group(1).split(",")]
    if len(nets) != WIDTH:
        sys.exit(f"{INSTANCE}/{PORT} has {len(nets)} bits, expected {WIDTH}")
    position = WIDTH - 1 - BIT
    original = nets[position]

    # Clock and reset of the stage-6 register it comes from
    sender = re.search(r"sg13g2_sdfrbpq_\d+\s+\\u_velocity\.vel_v\[\d+\]\S*\s*\((.*?)\);", text, re.S)
    if not sender:
        sys.exit(f"no u_velocity.vel_v register in {source}")
    clock = re.search(r"\.CLK\(([^)]*)\)", sender.group(1)).group(1).strip()
    reset = re.search(r"\.RESET_B\(([^)]*)\)", sender.group(1)).group(1).strip()

    nets[position] = "velocity_loop_extra_q"
    # An escaped name ends at white space, so every name keeps one after it.
    connection = ".%s({%s })" % (PORT, " ,\n    ".join(nets))
    text = text[:port.start()] + connection + text[port.end():]
    extra = (f" wire velocity_loop_extra_q;\n"
             f" sg13g2_dfrbpq_1 velocity_loop_extra_stage (.CLK({clock} ),\n"
             f"    .D({original} ),\n    .RESET_B({reset} ),\n    .Q(velocity_loop_extra_q));\n")
    end = text.rindex("endmodule")
    text = text[:end] + extra + text[end:]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"{target}: {INSTANCE}/{PORT}[{BIT}] now comes through velocity_loop_extra_stage from {original}")


if __name__ == "__main__":
    main()
