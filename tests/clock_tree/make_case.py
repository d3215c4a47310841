#!/usr/bin/env python3
"""Bad case: a slow leaf of the partition's core clock tree and a clock-path slew limit that the tree misses."""
import re
import sys
from pathlib import Path

CORNER = "slow_1p08V_125C"
SCALE = 50.0
SLEW_LIMIT = 0.2


def main():
    partition_spef, constraints, target = (Path(arg) for arg in sys.argv[1:4])
    text = Path(partition_spef.as_posix().replace("CORNER", CORNER)).read_text()

    # The clock leaf net with the most register clock pins
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    best, best_count = None, 0
    for match in re.finditer(r"^\*D_NET (\S+) \S+\n(.*?)^\*END$", text, re.M | re.S):
        name = names.get(match.group(1), match.group(1))
        if not name.startswith("clknet_"):
            continue
        count = len(re.findall(r"^\*I \S+:CLK I", match.group(2), re.M))
        if count > best_count:
            best, best_count = match, count
    if not best:
        sys.exit(f"no clock leaf net in {partition_spef}")

    # Its resistance and capacitance, SCALE times over
    lines = []
    section = None
    for line in text[best.start():best.end()].splitlines():
        words = line.split()
        if line.startswith("*D_NET"):
            line = f"{words[0]} {words[1]} {float(words[2]) * SCALE:.6g}"
        elif line.startswith("*"):
            section = words[0]
        elif section in ("*CAP", "*RES") and len(words) >= 3:
            line = " ".join(words[:-1] + [f"{float(words[-1]) * SCALE:.6g}"])
        lines.append(line)
    text = text[:best.start()] + "\n".join(lines) + text[best.end():]
    target.mkdir(parents=True, exist_ok=True)
    (target / f"{CORNER}.spef").write_text(text)

    # A clock-path slew limit under the tree's worst slew
    for level in ("garua_tre", "tre_partition"):
        (target / "constraints" / level).mkdir(parents=True, exist_ok=True)
        for sdc in (constraints / level).glob("*.sdc"):
            extra = ""
            if level == "garua_tre" and sdc.stem == "full_speed":
                extra = f"\n# Bad case: a clock-path slew limit under the tree's worst slew\n" \
                        f"set_max_transition {SLEW_LIMIT} -clock_path [all_clocks]\n"
            (target / "constraints" / level / sdc.name).write_text(sdc.read_text() + extra)
    print(f"{target}: {names.get(best.group(1))} ({best_count} clock pins) at {SCALE:g} times its R and C; "
          f"full_speed clock-path slew limit {SLEW_LIMIT} ns")


if __name__ == "__main__":
    main()
