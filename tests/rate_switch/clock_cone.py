#!/usr/bin/env python3
"""Core clock cone of the final netlists, with its SDF, in names that Icarus reads."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SWITCH = "u_clock_switch"
OUTPUT_MUX = "u_clock_switch.u_output_mux.u_cell"
TEST_MUX = "u_core_test_mux.u_cell"
FAST_GATE = "u_clock_switch.u_fast_gate.u_cell"
SLOW_GATE = "u_clock_switch.u_slow_gate.u_cell"
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|slgcp|sdl)")


# Netlist
def identifier(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Modules of a structural netlist: ports with directions, instances with pin nets, assigns."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name = body.group(1)
        directions = {}
        instances = []
        assigns = []
        for statement in re.split(r";\s*\n", body.group(3)):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                rest = statement[len(head):].strip()
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                if width:
                    high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
                    for port in rest.split(","):
                        for bit in range(min(high, low), max(high, low) + 1):
                            directions["%s[%d]" % (identifier(port), bit)] = head
                else:
                    for port in rest.split(","):
                        directions[identifier(port)] = head
            elif head == "wire":
                continue
            elif head == "assign":
                left, right = statement[len(head):].split("=", 1)
                assigns.append((identifier(left), identifier(right)))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
                if not match:
                    raise SystemExit("clock_cone: cannot read statement in %s: %s" % (path, statement[:120]))
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
                    if pin.group(2).strip():
                        pins[pin.group(1)] = identifier(pin.group(2))
                instances.append((match.group(1), identifier(match.group(2)), pins))
        modules[name] = {"directions": directions, "instances": instances, "assigns": assigns}
    if not modules:
        raise SystemExit("clock_cone: no module in %s" % path)
    return modules


def read_cell_pins(models):
    """Input and output pins of every cell model."""
    pins = {}
    for path in models:
        text = Path(path).read_text(errors="replace")
        for body in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);",
                                           body.group(3)):
                for port in declaration.group(2).split(","):
                    if port.strip():
                        directions[port.strip()] = declaration.group(1)
            pins[body.group(1)] = directions
    return pins


# SDF
def sdf_name(path):
    """Hierarchical SDF path to a tuple of plain names."""
    parts = re.split(r"(?<!\\)/", path)
    return tuple(re.sub(r"\\(.)", r"\1", part) for part in parts)


def sdf_value(text, pick):
    """One delay of a (min:typ:max) triple."""
    fields = text.strip("()").split(":")
    values = [float(field) for field in fields if field.strip()]
    if not values:
        return None
    if len(fields) == 1:
        return values[0]
    return float(fields[0]) if pick == "min" else float(fields[-1])


def read_sdf(path, pick):
    """Interconnect delays by (driver, load) and cell path delays by instance."""
    interconnect = {}
    paths = defaultdict(dict)
    conditional = defaultdict(lambda: defaultdict(list))
    celltypes = {}
    instance = None
    celltype = None
    condition = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("(COND"):
                if "(IOPATH" in line:
                    raise SystemExit("clock_cone: %s:%d: COND and IOPATH on one line" % (path, number))
                condition = True
            elif line.startswith("(CELLTYPE"):
                celltype = line.split('"')[1]
            elif line.startswith("(INSTANCE"):
                name = line[len("(INSTANCE"):].rstrip(")").strip()
                instance = sdf_name(name) if name else ()
                celltypes[instance] = celltype
            elif line.startswith("(INTERCONNECT"):
                fields = line.split()
                delays = re.findall(r"\(([-\d.:]*)\)", line)
                if len(fields) < 4 or not delays:
                    raise SystemExit("clock_cone: %s:%d: unread INTERCONNECT: %s" % (path, number, line))
                driver = sdf_name(fields[1])
                load = sdf_name(fields[2])
                interconnect[(driver, load)] = (sdf_value(delays[0], pick), sdf_value(delays[-1], pick))
                if None in interconnect[(driver, load)]:
                    raise SystemExit("clock_cone: %s:%d: INTERCONNECT without delay: %s" % (path, number, line))
            elif line.startswith("(IOPATH"):
                match = re.match(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+(.*)$", line)
                delays = re.findall(r"\(([-\d.:]*)\)", match.group(3)) if match else []
                if not delays:
                    raise SystemExit("clock_cone: %s:%d: unread IOPATH: %s" % (path, number, line))
                source = match.group(1).strip("()").split()[-1]
                delay = (sdf_value(delays[0], pick), sdf_value(delays[1 if len(delays) > 1 else 0], pick))
                # An arc with one transition only (a flop's reset) gets that delay for both
                if delay[0] is None or delay[1] is None:
                    delay = (delay[0] if delay[0] is not None else delay[1],) * 2
                if delay[0] is None:
                    raise SystemExit("clock_cone: %s:%d: IOPATH without delay: %s" % (path, number, line))
                if condition:
                    conditional[instance][(source, match.group(2))].append(delay)
                else:
                    previous = paths[instance].get((source, match.group(2)))
                    if previous:
                        choose = max if pick == "max" else min
                        delay = (choose(previous[0], delay[0]), choose(previous[1], delay[1]))
                    paths[instance][(source, match.group(2))] = delay
                condition = False
    return interconnect, paths, conditional, celltypes


# Cone
class Design:
    def __init__(self, top, partition, cell_pins):
        self.cell_pins = cell_pins
        self.top_name = next(name for name in top if name != "tre_partition")
        self.top = top[self.top_name]
        self.partition = partition.get("tre_partition") or next(iter(partition.values()))
        self.instances = {name: (celltype, pins) for celltype, name, pins in self.top["instances"]}
        self.loads = defaultdict(list)
        self.driver = {}
        for celltype, name, pins in self.top["instances"]:
            for pin, net in pins.items():
                if self.direction(celltype, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.top["directions"].items():
            if direction == "input":
                self.driver[port] = (None, port)
        self.port_of_net = {}
        for left, right in self.top["assigns"]:
            self.port_of_net[right] = left
        self.partition_loads = defaultdict(list)
        for celltype, name, pins in self.partition["instances"]:
            for pin, net in pins.items():
                if self.direction(celltype, pin) != "output":
                    self.partition_loads[net].append((name, celltype, pin))

    def direction(self, celltype, pin):
        if celltype in self.cell_pins:
            return self.cell_pins[celltype].get(pin, "input")
        if celltype == "tre_partition":
            return self.partition["directions"].get(pin, "input")
        return "input"


def build_cone(design, rate_flop_pattern):
    """From the pad clocks through the switch and test mux to every clock pin the tree reaches.

    The switch's own flops stay in the cone, and the RATE flop's output becomes
    the input rate_select. A partition's core_clk ends at the first cells behind
    its port.
    """
    cells = set()
    sides = {}
    ends = []
    inputs = {}
    outputs = {}

    # Backward from the test mux through the switch
    work = [TEST_MUX]
    cells.add(TEST_MUX)
    while work:
        name = work.pop()
        celltype, pins = design.instances[name]
        for pin, net in pins.items():
            if design.direction(celltype, pin) == "output":
                continue
            driver, driver_pin = design.driver.get(net, (None, None))
            if driver_pin is None:
                raise SystemExit("clock_cone: net %s at %s/%s has no driver" % (net, name, pin))
            if driver is None:
                inputs[net] = net
                continue
            if driver in cells:
                continue
            driver_type = design.instances[driver][0]
            if SEQUENTIAL.match(driver_type) and not driver.startswith(SWITCH + "."):
                if not re.match(rate_flop_pattern, driver):
                    raise SystemExit("clock_cone: the switch reads flop %s, not the RATE flop" % driver)
                inputs[net] = "rate_select"
                continue
            cells.add(driver)
            work.append(driver)

    # Forward from the test mux through the clock tree
    root = design.instances[TEST_MUX][1]["X"]
    work = [root]
    seen = {root}
    while work:
        net = work.pop()
        if net in design.port_of_net or net in design.top["directions"]:
            outputs[net] = design.port_of_net.get(net, net)
        for name, pin in design.loads[net]:
            celltype, pins = design.instances[name]
            if celltype == "tre_partition":
                for inner, inner_type, inner_pin in design.partition_loads[pin]:
                    ends.append(((name, inner), inner_type, inner_pin, net))
                continue
            grows = celltype in design.cell_pins and not SEQUENTIAL.match(celltype) or \
                celltype.startswith("sg13g2_slgcp") and pin == "CLK"
            outs = [p for p in pins if design.direction(celltype, p) == "output"]
            if grows and outs:
                if name in cells:
                    continue
                cells.add(name)
                for side, side_net in pins.items():
                    if design.direction(celltype, side) == "output" or side_net in seen:
                        continue
                    # A clock gate's enables come from core logic, so the cone holds them high
                    if not celltype.startswith("sg13g2_slgcp") or side not in ("GATE", "SCE"):
                        raise SystemExit("clock_cone: %s (%s) in the clock tree reads %s from outside the cone"
                                         % (name, celltype, side))
                    sides[(name, side)] = side_net
                for out in outs:
                    if pins[out] not in seen:
                        seen.add(pins[out])
                        work.append(pins[out])
            else:
                ends.append(((name,), celltype, pin, net))
    return cells, ends, inputs, outputs, sides


def plain(name, used):
    text = re.sub(r"\W", "_", name)
    if not re.match(r"[A-Za-z_]", text):
        text = "n_" + text
    candidate = text
    count = 1
    while candidate in used:
        count += 1
        candidate = "%s_%d" % (text, count)
    used.add(candidate)
    return candidate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--pick", choices=("min", "max"), required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rate-flop", default=r"u_ring_node\.rate_slow")
    parser.add_argument("--unannotated", required=True, help="drivers that STA found without parasitics")
    parser.add_argument("--allow-missing", action="store_true",
                        help="list connections without delay instead of failing (broken copy)")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cell_pins = read_cell_pins(args.models)
    design = Design(read_netlist(args.top), read_netlist(args.partition), cell_pins)
    for name in (OUTPUT_MUX, TEST_MUX, FAST_GATE, SLOW_GATE):
        if name not in design.instances:
            raise SystemExit("clock_cone: no instance %s in %s" % (name, args.top))
    cells, ends, inputs, outputs, sides = build_cone(design, args.rate_flop)
    if "rate_select" not in inputs.values():
        raise SystemExit("clock_cone: the switch reads no RATE flop")

    # Plain names for nets and instances
    used = set()
    net_name = {}
    for net, port in inputs.items():
        net_name[net] = port if port == "rate_select" else plain(net, used)
    for net, port in outputs.items():
        net_name.setdefault(net, plain(port, used))
    instance_name = {}
    for name in sorted(cells):
        instance_name[(name,)] = plain("c_" + name, used)
    for path, celltype, pin, net in ends:
        if path not in instance_name:
            instance_name[path] = plain("e_" + "__".join(path), used)

    def net_of(net):
        if net not in net_name:
            net_name[net] = plain("n_" + net, used)
        return net_name[net]

    # Netlist
    lines = []
    body = []
    for name in sorted(cells):
        celltype, pins = design.instances[name]
        connections = ", ".join(".%s(%s)" % (pin, "clock_gate_enable" if (name, pin) in sides else net_of(net))
                                for pin, net in sorted(pins.items()))
        body.append("  %s %s (%s);" % (celltype, instance_name[(name,)], connections))
    end_types = {}
    end_pins = defaultdict(list)
    for path, celltype, pin, net in ends:
        end_pins[path].append((pin, net))
        end_types[path] = celltype
    stub_ports = defaultdict(set)
    for path, pins in end_pins.items():
        stub_ports["end_" + end_types[path]].update(pin for pin, _ in pins)
    for path in sorted(end_pins):
        connections = ", ".join(".%s(%s)" % (pin, net_of(net)) for pin, net in sorted(end_pins[path]))
        body.append("  end_%s %s (%s);" % (end_types[path], instance_name[path], connections))
    mux_net = net_of(design.instances[OUTPUT_MUX][1]["X"])
    fast_gated = net_of(design.instances[FAST_GATE][1]["GCLK"])
    slow_gated = net_of(design.instances[SLOW_GATE][1]["GCLK"])
    ports = sorted(set(net_name[net] for net in inputs) | {"clock_gate_enable"})
    port_lines = ["  input %s," % port for port in ports]
    port_lines += ["  output %s," % net_name[net] for net in sorted(outputs)]
    port_lines += ["  output switch_out,", "  output fast_gated,", "  output slow_gated"]
    lines.append("// Core clock cone of garua_tre, cut from %s by clock_cone.py" % Path(args.top).name)
    lines.append("`timescale 1ns/1ps")
    lines.append("module clock_cone (")
    lines += port_lines
    lines.append(");")
    internal = sorted(set(net_name.values()) - set(ports) - set(net_name[net] for net in outputs))
    for net in internal:
        lines.append("  wire %s;" % net)
    lines.append("  assign switch_out = %s;" % mux_net)
    lines.append("  assign fast_gated = %s;" % fast_gated)
    lines.append("  assign slow_gated = %s;" % slow_gated)
    lines += body
    lines.append("endmodule")
    lines.append("")

    # Clock pin probes at the cone's ends
    for stub, pins in sorted(stub_ports.items()):
        pins = sorted(pins)
        lines.append("module %s (%s);" % (stub, ", ".join(pins)))
        lines.append("  input %s;" % ", ".join(pins))
        for pin in pins:
            lines.append("  clock_end_probe probe_%s (.clock(%s));" % (pin, pin))
        lines.append("endmodule")
        lines.append("")
    (out / "cone.v").write_text("\n".join(lines))

    # SDF for the cone
    interconnect, paths, conditional, celltypes = read_sdf(args.sdf, args.pick)
    missing = []

    # A driver without parasitics still gets an INTERCONNECT of zero, so STA's own list is checked
    unannotated = set()
    for line in Path(args.unannotated).read_text().splitlines():
        if line.strip() and not line.startswith("Found"):
            unannotated.add(sdf_name(line.strip()))
    loaded = set()
    for name in sorted(cells):
        celltype, pins = design.instances[name]
        for pin, net in pins.items():
            if design.direction(celltype, pin) == "output":
                if design.loads[net] or net in outputs:
                    loaded.add((name, pin))
    for driver in sorted(loaded & unannotated):
        missing.append("no parasitics on the net driven by %s" % "/".join(driver))
    idle = len(set((name, pin) for name in cells for pin in design.instances[name][1]) & unannotated - loaded)
    sdf = ['(DELAYFILE', ' (SDFVERSION "3.0")', ' (DESIGN "clock_cone")', ' (DIVIDER /)', ' (TIMESCALE 1ns)',
           ' (CELL', '  (CELLTYPE "clock_cone")', '  (INSTANCE)', '  (DELAY', '   (ABSOLUTE']
    wires = 0

    def pin_text(path, pin):
        return "%s/%s" % (instance_name[path], pin)

    connections = []
    for name in sorted(cells):
        celltype, pins = design.instances[name]
        for pin, net in pins.items():
            if design.direction(celltype, pin) != "output" and (name, pin) not in sides:
                connections.append((net, (name,), pin))
    for path, celltype, pin, net in ends:
        connections.append((net, path, pin))
    for net, path, pin in connections:
        driver, driver_pin = design.driver[net]
        if design.instances.get(driver, ("",))[0] in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        source = (driver_pin,) if driver is None else (driver, driver_pin)
        if net in inputs and inputs[net] == "rate_select":
            continue
        delay = interconnect.get((source, path + (pin,)))
        if delay is None:
            missing.append("no INTERCONNECT %s -> %s" % ("/".join(source), "/".join(path + (pin,))))
            continue
        source_text = source[0] if driver is None else pin_text((driver,), driver_pin)
        sdf.append("    (INTERCONNECT %s %s (%.3f) (%.3f))" % (source_text, pin_text(path, pin), *delay))
        wires += 1
    for net, port in outputs.items():
        driver, driver_pin = design.driver[net]
        delay = interconnect.get(((driver, driver_pin), (port,)))
        if delay is None:
            missing.append("no INTERCONNECT %s/%s -> %s" % (driver, driver_pin, port))
            continue
        sdf.append("    (INTERCONNECT %s %s (%.3f) (%.3f))" % (pin_text((driver,), driver_pin), net_name[net], *delay))
        wires += 1
    sdf += ['   )', '  )', ' )']

    # Cell delays: the unconditional IOPATH, else the slowest (or fastest) of the conditional ones
    conditional_only = 0
    arcs = 0
    for name in sorted(cells):
        celltype, pins = design.instances[name]
        if celltype in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        model_paths = model_arcs(args.models, celltype)
        entries = []
        for source, target in model_paths:
            delay = paths[(name,)].get((source, target))
            if delay is None and conditional[(name,)].get((source, target)):
                options = conditional[(name,)][(source, target)]
                choose = max if args.pick == "max" else min
                delay = (choose(option[0] for option in options), choose(option[1] for option in options))
                conditional_only += 1
            if delay is None:
                missing.append("no IOPATH %s -> %s in %s (%s)" % (source, target, name, celltype))
                continue
            entries.append("    (IOPATH %s %s (%.3f) (%.3f))" % (source, target, *delay))
            arcs += 1
        if celltypes.get((name,)) != celltype:
            missing.append("no CELL %s (%s) in the SDF" % (name, celltype))
        sdf += [' (CELL', '  (CELLTYPE "%s")' % celltype, '  (INSTANCE %s)' % instance_name[(name,)],
                '  (DELAY', '   (ABSOLUTE'] + entries + ['   )', '  )', ' )']
    sdf.append(')')
    (out / "cone.sdf").write_text("\n".join(sdf) + "\n")

    # Insertion delay from each pad clock to det_clk, as the simulator will add it up
    sums = {}
    for clock, select in (("clk_fast", "A0"), ("clk_slow", "A1")):
        sums[clock] = path_sum(design, interconnect, paths, outputs, clock, select)
        if sums[clock] is None:
            missing.append("no complete SDF path from %s to det_clk" % clock)
            sums[clock] = -1.0
    (out / "expect.args").write_text("+expect_fast_ns=%.3f +expect_slow_ns=%.3f\n" % (sums["clk_fast"], sums["clk_slow"]))

    # Summary
    partitions = sorted(set(path[0] for path, *_ in ends if len(path) == 2))
    report = [
        "cells %d" % len(cells),
        "ends %d (%d top pins, %d pins behind %s)" % (
            len(ends), sum(1 for e in ends if len(e[0]) == 1), sum(1 for e in ends if len(e[0]) == 2),
            " ".join(partitions)),
        "inputs %s" % " ".join("%s=%s" % (net, name) for net, name in sorted(inputs.items())),
        "outputs %s" % " ".join(sorted(outputs.values())),
        "clock gate enables held high %s" % " ".join("%s/%s" % pin for pin in sorted(sides)),
        "interconnects %d, cell arcs %d, arcs from COND entries only %d" % (wires, arcs, conditional_only),
        "det_clk rises %.3f ns after clk_fast and %.3f ns after clk_slow by the SDF" % (sums["clk_fast"], sums["clk_slow"]),
        "drivers without parasitics in the cone %d, all without a load" % idle,
        "unannotated %d" % len(missing),
    ]
    report += ["  " + item for item in missing]
    (out / "cone.txt").write_text("\n".join(report) + "\n")
    for line in report[:10]:
        print("clock_cone: " + line)
    for item in missing[:10]:
        print("clock_cone: " + item)
    if missing and not args.allow_missing:
        print("clock_cone: FAIL, %d cone connections or arcs have no SDF delay" % len(missing))
        sys.exit(1)


def picoseconds(value):
    return round(value * 1000.0)


def path_sum(design, interconnect, paths, outputs, clock, select):
    """Arrival of det_clk's rising edge after a rising edge of CLOCK, in the cone's 1 ps steps."""
    port = "det_clk"
    net = next(net for net, name in outputs.items() if name == port)
    load = (port,)
    arcs = []
    while True:
        driver, driver_pin = design.driver[net]
        source = (driver_pin,) if driver is None else (driver, driver_pin)
        if (source, load) not in interconnect:
            return None
        arcs.append(("wire", interconnect[(source, load)]))
        if driver is None:
            break
        celltype, pins = design.instances[driver]
        inputs = [pin for pin in pins if design.direction(celltype, pin) != "output"]
        if driver == OUTPUT_MUX:
            pin = select
        elif celltype.startswith("sg13g2_mux2"):
            pin = "A0"
        elif celltype.startswith("sg13g2_slgcp"):
            pin = "CLK"
        elif len(inputs) == 1:
            pin = inputs[0]
        else:
            raise SystemExit("clock_cone: no single path through %s (%s) to det_clk" % (driver, celltype))
        if (pin, driver_pin) not in paths[(driver,)]:
            return None
        arcs.append(("cell", paths[(driver,)][(pin, driver_pin)], "inv" in celltype))
        load = (driver, pin)
        net = pins[pin]
    if net != clock:
        raise SystemExit("clock_cone: det_clk traces back to %s, not %s" % (net, clock))
    rising = True
    total = 0
    for arc in reversed(arcs):
        if arc[0] == "cell" and arc[2]:
            rising = not rising
        total += picoseconds(arc[1][0] if rising else arc[1][1])
    if not rising:
        raise SystemExit("clock_cone: det_clk is inverted from %s" % clock)
    return total / 1000.0


ARC_CACHE = {}


def model_arcs(models, celltype):
    """Module paths of a cell in the run-time models, as (source, target)."""
    if not ARC_CACHE:
        for path in models:
            text = Path(path).read_text(errors="replace")
            for body in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
                block = re.search(r"\bspecify\b(.*?)\bendspecify\b", body.group(2), re.S)
                arcs = re.findall(r"\(\s*(\w+)\s*=>\s*(\w+)\s*\)", block.group(1)) if block else []
                ARC_CACHE[body.group(1)] = arcs
    if celltype not in ARC_CACHE:
        raise SystemExit("clock_cone: no model of %s" % celltype)
    return ARC_CACHE[celltype]


if __name__ == "__main__":
    main()
