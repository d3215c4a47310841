#!/usr/bin/env python3
"""Copy of a pin table with two neighbouring pins of the west edge swapped, as a stale table would have them."""

import sys


def main():
    source, copy = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().splitlines()
    west = [index for index, line in enumerate(lines) if ",west," in line]
    if len(west) < 2:
        sys.exit(f"stale table: {source} has fewer than two west pins")
    first, second = (lines[index].split(",") for index in west[:2])
    first[0], second[0] = second[0], first[0]
    lines[west[0]], lines[west[1]] = ",".join(first), ",".join(second)
    with open(copy, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"stale table: {first[0]} and {second[0]} swapped in {copy}")


if __name__ == "__main__":
    main()
