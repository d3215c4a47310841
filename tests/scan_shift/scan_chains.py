#!/usr/bin/env python3
"""Scan chains of a final netlist: trace, stimulus and the check of a shift simulation."""

import argparse
import json
import random
import re
import sys

import netlist

# Chain plan, by clock root. The top's chains 0 to 31 pass through the partitions.
PARTITION_CHAINS = 11
PLAN = {
    "tre_partition": ["core_clk"] * (PARTITION_CHAINS - 1) + ["cap_clk"],
    "garua_tre": ["u_part%d" % (chain // PARTITION_CHAINS) for chain in range(4 * PARTITION_CHAINS)]
    + ["u_core_test_mux.u_cell"] * 10
    + ["u_capture_test_mux.u_cell", "u_ring_test_mux.u_cell"],
}
MAX_LENGTH = 500
EXCLUDED = {"garua_tre": re.compile(r"u_clock_switch\.")}


def read_cells(path):
    """Pin directions and kind of every cell in the Liberty-derived models."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module (\w+)\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        inputs = re.findall(r"^\s*input (\w+);", body, re.M)
        outputs = re.findall(r"^\s*output (\w+);", body, re.M)
        kind = "logic"
        if "SCD" in inputs:
            kind = "scan_flop"
        elif re.search(r"always @\((posedge|negedge)", body):
            kind = "flop"
        elif re.search(r"always @\*|always_latch", body) or re.search(r"^\s*reg ", body, re.M):
            kind = "latch"
        elif len(inputs) == 1 and len(outputs) == 1:
            if re.search(r"assign %s = %s;" % (outputs[0], inputs[0]), body):
                kind = "buffer"
            elif re.search(r"assign %s = ~%s;" % (outputs[0], inputs[0]), body):
                kind = "inverter"
        cells[name] = {"inputs": inputs, "outputs": outputs, "kind": kind}
    cells["sg13g2_slgcp_1"] = {"inputs": ["CLK", "GATE", "SCE"], "outputs": ["GCLK"], "kind": "clock_gate"}
    return cells


def output_pin(cells, modules, instance, pin):
    if instance.cell in cells:
        return pin in cells[instance.cell]["outputs"]
    if instance.cell in modules:
        return modules[instance.cell].direction.get(pin) == "output"
    return "DOUT" in pin


class Design:
    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.driver = {}
        for bit in netlist.port_bits(module, "input"):
            self.driver[bit] = ("port", bit)
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
        for instance in module.instances.values():
            for pin, nets in instance.pins.items():
                if not output_pin(cells, modules, instance, pin):
                    continue
                for index, net in enumerate(nets):
                    self.driver[net] = ("pin", instance, pin, len(nets) - 1 - index)
        self.clock_roots = {}

    def kind(self, instance):
        if instance.cell in self.cells:
            return self.cells[instance.cell]["kind"]
        if instance.cell in self.modules:
            return "block"
        return "macro"

    def input_net(self, instance, pin=None):
        """Net on an input pin, by default the only input of a buffer or inverter."""
        nets = instance.pins.get(pin or self.cells[instance.cell]["inputs"][0]) or [None]
        return nets[0]

    def source(self, net):
        """Follow assigns to the pin or port that drives a net."""
        seen = set()
        while True:
            if net is None or net in seen or net not in self.driver:
                return None
            seen.add(net)
            entry = self.driver[net]
            if entry[0] != "assign":
                return entry
            net = entry[1]

    def clock_root(self, net):
        """Port, test mux or block that a clock net comes from, and the clock gates on the way."""
        steps = []
        root = None
        gates = frozenset()
        while root is None:
            if net in self.clock_roots:
                root, gates = self.clock_roots[net]
                break
            if net in (step[0] for step in steps):
                root = "loop"
                break
            gate = None
            entry = self.source(net)
            if entry is None:
                root = "undriven"
            elif entry[0] == "port":
                root = re.sub(r"\[\d+\]$", "", entry[1])
            else:
                instance = entry[1]
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    net_before = self.input_net(instance)
                elif kind == "clock_gate":
                    gate = instance.name.lstrip("\\")
                    net_before = self.input_net(instance, "CLK")
                else:
                    root = instance.name.lstrip("\\")
            steps.append((net, gate))
            if root is None:
                net = net_before
        for step, gate in reversed(steps):
            if gate:
                gates = gates | {gate}
            self.clock_roots[step] = (root, gates)
        return root, gates


def trace(design, blocks):
    """Every chain from its scan_out bit back to a scan_in bit."""
    module = design.module
    outputs = netlist.bits(module, ["scan_out"])[::-1]
    chains = []
    on_chain = {}
    for index, out_bit in enumerate(outputs):
        chain = {"chain": index, "length": 0, "inverted": False, "errors": [], "segments": [], "roots": [], "gates": []}
        flops = []
        net = out_bit
        steps = 0
        while True:
            steps += 1
            if steps > 100000:
                chain["errors"].append("no end after 100000 steps")
                break
            entry = design.source(net)
            if entry is None:
                chain["errors"].append("net %s has no driver" % net)
                break
            if entry[0] == "port":
                chain["start"] = entry[1]
                if entry[1] != "scan_in[%d]" % index:
                    chain["errors"].append("starts at %s" % entry[1])
                break
            instance = entry[1]
            kind = design.kind(instance)
            name = instance.name.lstrip("\\")
            if kind == "buffer":
                net = design.input_net(instance)
            elif kind == "inverter":
                chain["inverted"] = not chain["inverted"]
                net = design.input_net(instance)
            elif kind == "scan_flop":
                if name in on_chain or name in flops:
                    chain["errors"].append("%s is already on chain %s" % (name, on_chain.get(name, index)))
                    break
                flops.append(name)
                root, gates = design.clock_root(design.input_net(instance, "CLK"))
                if root not in chain["roots"]:
                    chain["roots"].append(root)
                chain["gates"] = sorted(set(chain["gates"]) | gates)
                if not instance.pins.get("SCD"):
                    chain["errors"].append("%s has no scan input" % name)
                    break
                net = instance.pins["SCD"][0]
            elif kind == "block" and entry[2] == "scan_out":
                bit = entry[3]
                inner = blocks[instance.cell]["chains"][bit]
                chain["segments"].append("%s chain %d" % (name, bit))
                if name not in chain["roots"]:
                    chain["roots"].append(name)
                if inner["errors"]:
                    chain["errors"].append("%s chain %d is broken" % (name, bit))
                chain["length"] += inner["length"]
                chain["inverted"] ^= inner["inverted"]
                scan_in = instance.pins["scan_in"]
                net = scan_in[len(scan_in) - 1 - bit]
            else:
                chain["errors"].append("reaches %s (%s) pin %s" % (name, instance.cell, entry[2]))
                break
        for name in flops:
            on_chain[name] = index
        chain["length"] += len(flops)
        chain["flops"] = flops[::-1]
        chain["first"] = flops[-1] if flops else None
        chain["last"] = flops[0] if flops else None
        chains.append(chain)

    plan = PLAN.get(module.name)
    if plan is None or len(plan) != len(chains):
        for chain in chains:
            chain["errors"].append("no chain plan for %d chains of %s" % (len(chains), module.name))
    else:
        for chain, root in zip(chains, plan):
            if chain["roots"] != [root]:
                chain["errors"].append("clocked by %s, planned %s" % (" ".join(chain["roots"]), root))
            if root.startswith("u_part") and chain["segments"] != ["%s chain %d" % (root, chain["chain"] % PARTITION_CHAINS)]:
                chain["errors"].append("passes %s" % ", ".join(chain["segments"]))
    for chain in chains:
        if chain["length"] > MAX_LENGTH:
            chain["errors"].append("longer than %d flops" % MAX_LENGTH)
        if chain["length"] == 0:
            chain["errors"].append("holds no flop")

    # Flops off the chains
    loose = []
    unscanned = []
    excluded = EXCLUDED.get(module.name)
    for instance in module.instances.values():
        kind = design.kind(instance)
        name = instance.name.lstrip("\\")
        if kind == "scan_flop" and name not in on_chain:
            loose.append(name)
        elif kind in ("flop", "latch"):
            unscanned.append(name)
    unexpected = [name for name in unscanned if not (excluded and excluded.match(name))]
    return {
        "module": module.name,
        "chains": chains,
        "scan_flops": len(on_chain) + len(loose),
        "loose": loose,
        "unscanned": unscanned,
        "unexpected": unexpected,
    }


def command_trace(arguments):
    cells = read_cells(arguments.cells)
    blocks = {}
    modules = {}
    if arguments.block:
        block_modules = netlist.read(arguments.block)
        for name, module in block_modules.items():
            modules[name] = module
            blocks[name] = trace(Design(module, cells, block_modules), {})
    top_modules = netlist.read(arguments.netlist)
    modules.update(top_modules)
    result = trace(Design(top_modules[arguments.top], cells, modules), blocks)

    faults = 0
    print("%-6s %6s  %-26s %s" % ("chain", "length", "clock", "first flop"))
    for chain in result["chains"]:
        root = " ".join(chain["roots"])
        first = chain["first"] or (chain["segments"][0] if chain["segments"] else "-")
        print("%-6d %6d  %-26s %s" % (chain["chain"], chain["length"], root, first))
        for error in chain["errors"]:
            print("  FAULT chain %d: %s" % (chain["chain"], error))
            faults += 1
    print("%s: %d chains, %d flops on chains, %d scan flops in this module"
          % (result["module"], len(result["chains"]), sum(c["length"] for c in result["chains"]), result["scan_flops"]))
    print("left out of scan: %s" % (" ".join(result["unscanned"]) or "none"))
    for name in result["loose"][:20]:
        print("  FAULT scan flop %s is on no chain" % name)
    for name in result["unexpected"]:
        print("  FAULT flop %s has no scan" % name)
    faults += len(result["loose"]) + len(result["unexpected"])
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
    print("trace %s: %s" % (result["module"], "pass" if faults == 0 else "FAIL, %d faults" % faults))
    return 0 if faults == 0 else 1


def patterns(chains, cycles):
    """One independent pseudo-random bit sequence for each chain."""
    result = []
    for chain in range(chains):
        generator = random.Random(1000 + chain)
        result.append([generator.getrandbits(1) for _ in range(cycles)])
    return result


def command_stimulus(arguments):
    bits = patterns(arguments.chains, arguments.cycles)
    digits = (arguments.chains + 3) // 4
    with open(arguments.out, "w") as handle:
        for cycle in range(arguments.cycles):
            word = sum(bits[chain][cycle] << chain for chain in range(arguments.chains))
            handle.write("%0*x\n" % (digits, word))
    return 0


def command_check(arguments):
    with open(arguments.trace) as handle:
        result = json.load(handle)
    chains = result["chains"]
    samples = {}
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"^SHIFT (\d+) ([0-9a-fA-FxXzZ]+)$", line.strip())
            if match:
                value = match.group(2).lower()
                samples[int(match.group(1))] = None if re.search("[xz]", value) else int(value, 16)
    cycles = arguments.cycles
    if sorted(samples) != list(range(cycles)):
        print("check: the log holds %d of %d shift cycles" % (len(samples), cycles))
        return 1
    sent = patterns(len(chains), cycles)

    failures = []
    caught = []
    print("%-6s %6s %8s  %s" % ("chain", "traced", "measured", "result"))
    for chain in chains:
        index = chain["chain"]
        seen = [None if samples[t] is None else (samples[t] >> index) & 1 for t in range(cycles)]
        flip = 1 if chain["inverted"] else 0

        def matches(delay):
            return all(seen[t] == sent[index][t - delay] ^ flip for t in range(delay, cycles))

        measured = next((delay for delay in range(cycles - 100) if matches(delay)), None)
        traced = chain["length"] if not chain["errors"] else None
        if traced is not None and measured == traced:
            verdict = "pass"
        else:
            failures.append(index)
            if traced is None:
                verdict = "FAIL, broken in the trace"
            elif matches(traced):
                verdict = "FAIL, the pattern also appears after %d cycles" % measured
            else:
                wrong = [t for t in range(traced, cycles) if seen[t] != sent[index][t - traced] ^ flip]
                verdict = "FAIL, %d of %d bits differ, first at cycle %d" % (len(wrong), cycles - traced, wrong[0])
            if measured is None:
                verdict += ", the pattern never appears"
                caught.append(index)
            elif traced is not None and measured != traced:
                caught.append(index)
        print("%-6d %6s %8s  %s" % (index, traced if traced is not None else "-",
                                   measured if measured is not None else "-", verdict))
    print("shift %s: %s, %d chains, %d cycles" % (result["module"], "FAIL" if failures else "pass", len(chains), cycles))

    # A broken netlist must fail in the simulation itself, not only in the trace
    if arguments.expect_fail is not None:
        broken = [int(chain) for chain in arguments.expect_fail.split(",")]
        missed = [chain for chain in broken if chain not in caught]
        others = [chain for chain in failures if chain not in broken]
        if missed:
            print("broken chains %s: NOT caught by the shift: %s" % (arguments.expect_fail, missed))
        if others:
            print("broken chains %s: chains %s fail as well" % (arguments.expect_fail, others))
        if not missed and not others:
            print("broken chains %s: caught by the shift, every other chain passes" % arguments.expect_fail)
        return 0 if not missed and not others else 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("trace")
    step.add_argument("netlist")
    step.add_argument("--top", required=True)
    step.add_argument("--block")
    step.add_argument("--cells", required=True)
    step.add_argument("--json", required=True)

    step = commands.add_parser("stimulus")
    step.add_argument("--chains", type=int, required=True)
    step.add_argument("--cycles", type=int, required=True)
    step.add_argument("--out", required=True)

    step = commands.add_parser("check")
    step.add_argument("--trace", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--cycles", type=int, required=True)
    step.add_argument("--expect-fail")

    arguments = parser.parse_args()
    handler = {"trace": command_trace, "stimulus": command_stimulus, "check": command_check}[arguments.command]
    sys.exit(handler(arguments))


if __name__ == "__main__":
    main()
