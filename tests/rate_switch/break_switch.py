#!/usr/bin/env python3
"""Copy the top netlist with the clock switch's output mux selected by RATE, without its synchronizers."""

import re
import sys


def statement(text, name):
    """Span of the statement that instantiates NAME, by its escaped or plain name."""
    for written in ("\\" + name + " ", name + " "):
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.end())
    raise SystemExit("break: no instance %s" % name)


def connection(text, span, pin):
    """Span of the net inside .PIN( ) of one statement."""
    match = re.compile(r"\.%s\s*\(([^()]*)\)" % pin).search(text, *span)
    if not match:
        raise SystemExit("break: no pin %s" % pin)
    return match.start(1), match.end(1)


def main():
    source, copy = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # The mux then changes at a ring_clk edge, while either core clock may be high
    flop = re.search(r"(?m)^\s*sg13g2_\w+\s+\\(u_ring_node\.rate_slow\S*)\s+\(", text)
    if not flop:
        raise SystemExit("break: no u_ring_node.rate_slow flop")
    start, end = connection(text, statement(text, flop.group(1)), "Q")
    rate = text[start:end]
    start, end = connection(text, statement(text, "u_clock_switch.u_output_mux.u_cell"), "S")
    print("break: u_clock_switch.u_output_mux.u_cell S from %s to %s, the Q of %s"
          % (text[start:end].strip(), rate.strip(), flop.group(1)))
    text = text[:start] + rate + text[end:]

    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
