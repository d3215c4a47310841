#!/usr/bin/env python3
"""Register stages of the velocity loop, traced on the final netlists of both levels."""
import argparse
import os
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
TRACKS_PER_PARTITION = 4
STAGE_LIMIT = 8

# Expected registers
# Names are the RTL's, as synthesis leaves them in both netlists, without the
# bit index and the cell suffix that synthesis appends.
TRACK_ERROR = ["g_track[{t}].u_track.u_detector.error",
               "g_track[{t}].u_track.u_detector.error_scaled",
               "g_track[{t}].u_track.u_detector.dropout"]
TRACK_PHASE = "g_track[{t}].u_track.u_phase_loop.phase"

# Learned offsets
# The dropout bridge's offsets integrate too, and take the velocity only to
# compensate the neighbor delay. The trace ends at them as at the phases, and
# their counts are reported but not judged.
TRACK_OFFSETS = ["g_track[{t}].u_track.u_phase_loop.lower_offset",
                 "g_track[{t}].u_track.u_phase_loop.upper_offset"]
PARTITION_STAGES = {2: ["perr_sum", "perr_cnt"], 7: ["track_velocity", "track_all_drop"]}
TOP_STAGES = {3: ["u_velocity.received_sum", "u_velocity.received_count"],
              4: ["u_velocity.error_sum", "u_velocity.usable"],
              5: ["u_velocity.velocity", "u_velocity.no_usable"],
              6: ["u_velocity.vel_v", "u_velocity.vel_zero"]}

# Pass-start state
# The saved end state of each track, the saved velocity, the common phase Q
# and the slip taken from it load the loop only at a pass's first tick, so
# they are not stages of the loop. The trace stops at them; each must still
# be found.
TRACK_PASS_START = ["g_track[{t}].u_track.saved_" + name
                    for name in ("phase", "lower_offset", "upper_offset", "envelope", "dropout", "sample", "decision")]
# Synthesis names the slip register after the output that it drives.
TOP_PASS_START = ["u_velocity.saved_velocity", "u_velocity.saved_phase", "u_velocity.phase", "u_velocity.slip_next"]

# Window span
# Each partition keeps its own copy of Q from its port register and tests the
# span on it. The in-span flags only stop the accumulators at the window's
# end, so the trace stops at them as at the pass-start state.
PARTITION_SPAN = ["velocity", "u_pass_control.common_phase", "u_pass_control.distance",
                  "u_pass_control.track_in_span"]


# Liberty
def liberty_cells(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        body = group_body(text, match.end())
        directions = {}
        for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body):
            name = pin.group(1).split("[")[0]
            inner = group_body(body, pin.end())
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', inner)
            if direction and name not in directions:
                directions[name] = direction.group(1)
        inputs = {pin for pin, way in directions.items() if way == "input"}
        outputs = {pin for pin, way in directions.items() if way == "output"}
        scan = set()
        test = re.search(r'\btest_cell\s*\(\s*\)\s*\{', body)
        if test:
            test_body = group_body(body, test.end())
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', test_body):
                if re.search(r'signal_type\s*:\s*"?test_scan_(in|enable)\b', group_body(test_body, pin.end())):
                    scan.add(pin.group(1))
        kind, data = "logic", set()
        state = re.search(r'\bnext_state\s*:\s*"([^"]*)"', body) or re.search(r'\bdata_in\s*:\s*"([^"]*)"', body)
        if "clock_gating_integrated_cell" in body:
            kind = "clock_gate"
        elif re.search(r'\b(ff|latch|ff_bank|latch_bank)\s*\(', body) or "statetable" in body:
            if not state:
                raise ValueError(f"{path}: sequential cell {match.group(1)} without next_state or data_in")
            kind = "register"
            data = set(re.findall(r"[A-Za-z_]\w*", state.group(1))) & inputs
            data -= scan
        cells[match.group(1)] = {"kind": kind, "inputs": inputs, "outputs": outputs, "data": data}
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise ValueError("unbalanced braces in Liberty")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


# Structural Verilog
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_verilog(path):
    words = tokens_of(Path(path).read_text())
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        position += 2
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            statement = []
            while words[position] != ";":
                statement.append(words[position])
                position += 1
            position += 1
            parse_statement(module, statement)
        modules[module.name] = module
        position += 1
    return modules


def parse_statement(module, words):
    if not words:
        return
    head = words[0]
    if head in ("input", "output", "inout", "wire"):
        rest = words[1:]
        span = None
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in [word for word in rest if word != ","]:
            if span:
                module.ranges[name] = span
            if head != "wire":
                module.ports.append((name, head))
        return
    if head == "assign":
        equal = words.index("=")
        module.assigns.append((words[1:equal], words[equal + 1:]))
        return
    cell, name = words[0], words[1]
    connections = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ".":
            pin = words[position + 1]
            depth, end = 0, position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = words[position + 3:end]
            position = end + 1
        else:
            position += 1
    module.instances.append((cell, name, connections))


def expression_bits(module, words):
    """Bits of a connection, most significant first; constants as None."""
    bits = []
    for part in split_concatenation(words):
        if not part:
            continue
        if re.match(r"\d+'", part[0]):
            width = int(part[0].split("'")[0])
            bits.extend([None] * width)
        elif len(part) == 4 and part[1] == "[" and part[3] == "]":
            bits.append(f"{part[0]}[{part[2]}]")
        elif len(part) == 6 and part[1] == "[" and part[3] == ":":
            high, low = int(part[2]), int(part[4])
            step = -1 if high >= low else 1
            bits.extend(f"{part[0]}[{index}]" for index in range(high, low + step, step))
        elif len(part) == 1:
            bits.extend(module.bits(part[0]))
        else:
            raise ValueError(f"{module.name}: cannot read connection {' '.join(part)}")
    return bits


def split_concatenation(words):
    if words and words[0] == "{":
        inner = words[1:-1]
        parts, current = [], []
        for word in inner:
            if word == ",":
                parts.append(current)
                current = []
            else:
                current.append(word)
        parts.append(current)
        return parts
    return [words]


# Flat register graph
class Design:
    def __init__(self, cells):
        self.cells = cells
        self.loads = defaultdict(list)
        self.drivers = {}
        self.registers = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def alias(self, one, other):
        one, other = self.net(one), self.net(other)
        if one != other:
            self.aliases[one] = other


def flatten(design, modules, module, prefix, port_nets):
    def local(bit):
        if bit is None:
            return None
        if bit in port_nets:
            return port_nets[bit]
        return prefix + bit

    for left, right in module.assigns:
        for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
            if target is not None and source is not None:
                design.alias(local(target), local(source))

    for cell, name, connections in module.instances:
        full = prefix + name
        if cell in modules:
            child = modules[cell]
            inner = {}
            for port, _ in child.ports:
                if port in connections:
                    outer = [local(bit) for bit in expression_bits(module, connections[port])]
                    for bit, net in zip(child.bits(port), outer):
                        if net is not None:
                            inner[bit] = net
            flatten(design, modules, child, full + "/", inner)
            continue
        if cell not in design.cells:
            raise ValueError(f"no Liberty cell {cell} for {full}")
        kind = design.cells[cell]
        pins = {}
        for pin, words in connections.items():
            pins[pin] = [local(bit) for bit in expression_bits(module, words)]
        design.registers[full] = (cell, pins) if kind["kind"] != "logic" else None
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in kind["outputs"]:
                    design.drivers.setdefault(net, []).append((full, pin))
                elif pin in kind["inputs"]:
                    design.loads[net].append((full, pin, cell))


class RegisterGraph:
    """Each register's (or macro's) successors one combinational step on, found on demand."""

    def __init__(self, design):
        self.design = design
        self.loads = defaultdict(list)
        for net, pins in design.loads.items():
            self.loads[design.net(net)].extend(pins)
        self.outputs = defaultdict(list)
        for net, drivers in design.drivers.items():
            for instance, pin in drivers:
                self.outputs[instance].append(design.net(net))
        self.registers = {name for name, value in design.registers.items()
                          if value and design.cells[value[0]]["kind"] == "register"}
        self.reached = {}
        self.found = {}
        self.loops = set()

    def from_net(self, net, active):
        if net in self.reached:
            return self.reached[net]
        if net in active:
            self.loops.add(net)
            return set()
        active.add(net)
        found = set()
        for instance, pin, cell in self.loads.get(net, []):
            kind = self.design.cells[cell]
            if kind["kind"] == "register":
                if pin in kind["data"]:
                    found.add(instance)
            elif kind["kind"] == "logic":
                for output in self.outputs.get(instance, []):
                    found |= self.from_net(output, active)
        active.discard(net)
        self.reached[net] = found
        return found

    def __getitem__(self, instance):
        if instance not in self.found:
            successors = set()
            for net in self.outputs.get(instance, []):
                successors |= self.from_net(net, set())
            self.found[instance] = successors
        return self.found[instance]

    def __iter__(self):
        return iter(self.registers)

    def __len__(self):
        return len(self.registers)


def base_name(instance):
    leaf = instance.split("/")[-1]
    leaf = re.sub(r"\$_.*$", "", leaf)
    return re.sub(r"\[\d+\]$", "", leaf)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty for the cells and macros (repeat); default: the kit's typical views")
    args = parser.parse_args()

    liberty = args.liberty or default_liberty()
    cells = {}
    for path in liberty:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        cells.update(liberty_cells(path))
    for name, kind in cells.items():
        if name.startswith("RM_IHPSG13_"):
            kind["kind"] = "register"
            kind["data"] = set(kind["inputs"])

    modules = {}
    for path in (args.partition_netlist, args.top_netlist):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        try:
            modules.update(read_verilog(path))
        except (IndexError, ValueError) as error:
            fail(f"cannot read {path}: {error or 'statement cut short'}")
    for name in ("garua_tre", "tre_partition"):
        if name not in modules:
            fail(f"no module {name} in the netlists")

    design = Design(cells)
    try:
        flatten(design, modules, modules["garua_tre"], "", {})
    except ValueError as error:
        fail(str(error))
    sys.setrecursionlimit(100000)
    graph = RegisterGraph(design)
    print(f"netlists: {args.top_netlist} with {args.partition_netlist} for {', '.join(PARTITIONS)}; "
          f"{len(graph)} registers and macros")

    # Group the registers by name
    by_name = defaultdict(set)
    for instance in graph:
        by_name[word_of(instance)].add(instance)

    missing = []

    def find(name):
        found = by_name.get(name, set())
        if not found:
            missing.append(name)
        return found

    sources, phases, offsets, stops = {}, {}, {}, set()
    stage_words = []
    for index, part in enumerate(PARTITIONS):
        for local in range(TRACKS_PER_PARTITION):
            track = index * TRACKS_PER_PARTITION + local
            sources[track] = set().union(*[find(f"{part}/{name.format(t=local)}") for name in TRACK_ERROR])
            phases[track] = find(f"{part}/{TRACK_PHASE.format(t=local)}")
            offsets[track] = set().union(*[find(f"{part}/{name.format(t=local)}") for name in TRACK_OFFSETS])
            for name in TRACK_PASS_START:
                stops |= find(f"{part}/{name.format(t=local)}")
        for name in PARTITION_SPAN:
            stops |= find(f"{part}/{name}")
        for names in PARTITION_STAGES.values():
            for name in names:
                find(f"{part}/{name}")
                stage_words.append(f"{part}/{name}")
    for names in TOP_STAGES.values():
        for name in names:
            find(name)
            stage_words.append(name)
    for name in TOP_PASS_START:
        stops |= find(name)
    if missing:
        for name in missing:
            print(f"FAIL velocity_loop: no register {name} in the netlists")
        sys.exit(1)

    all_sources = set().union(*sources.values())
    all_ends = set().union(*phases.values(), *offsets.values())
    stopped = all_sources | all_ends | stops

    # Registers reached from an error register
    forward = set()
    queue = deque(all_sources)
    while queue:
        node = queue.popleft()
        for successor in graph[node]:
            if successor in forward or successor in stopped:
                continue
            forward.add(successor)
            queue.append(successor)

    # A combinational loop would leave the trace incomplete
    if graph.loops:
        fail(f"combinational loop through {len(graph.loops)} nets, first {sorted(graph.loops)[0]}")

    # One node for each register word
    # A word's bits feed each other (an integrator's carry, say), and the
    # specification counts a word as one stage.
    words = defaultdict(set)
    for node in forward | all_sources:
        for successor in graph[node]:
            if successor in forward or successor in all_ends:
                words[word_of(node)].add(word_of(successor))
    source_words = {track: {word_of(node) for node in nodes} for track, nodes in sources.items()}
    phase_words = {track: {word_of(node) for node in nodes} for track, nodes in phases.items()}
    offset_words = {track: {word_of(node) for node in nodes} for track, nodes in offsets.items()}
    end_words = set().union(*source_words.values(), *phase_words.values(), *offset_words.values())

    reverse = defaultdict(set)
    for word, successors in words.items():
        for successor in successors:
            reverse[successor].add(word)
    backward = set()
    queue = deque(set().union(*phase_words.values(), *offset_words.values()))
    while queue:
        word = queue.popleft()
        for predecessor in reverse[word]:
            if predecessor in backward or predecessor in end_words:
                continue
            backward.add(predecessor)
            queue.append(predecessor)
    middle = {word_of(node) for node in forward} & backward
    inner = {word: {s for s in words[word] if s in middle and s != word} for word in middle}

    # A loop other than a word's own feedback would leave the count unbounded
    cycle = find_cycle(inner)
    if cycle:
        print("FAIL velocity_loop: the registers between error and phase registers form a loop: "
              + " -> ".join(cycle))
        sys.exit(1)
    order = topological(inner)

    failures = 0
    for word in stage_words:
        if word not in middle:
            print(f"FAIL velocity_loop: loop register {word} lies on no path from an error register")
            failures += 1

    # Stage counts from each track's error registers
    # A count includes the error register and the end register, so the
    # proportional path counts 2 and the velocity loop 8.
    counts = {}
    for source_track, starts in source_words.items():
        shortest, longest, parent = {}, {}, {}
        for start in sorted(starts):
            for successor in sorted(words[start]):
                if successor in middle:
                    shortest[successor] = 2
                    if longest.get(successor, 0) < 2:
                        longest[successor] = 2
                        parent[successor] = start
        for word in order:
            if word not in longest:
                continue
            for successor in sorted(inner[word]):
                shortest[successor] = min(shortest.get(successor, 1 << 30), shortest[word] + 1)
                if longest.get(successor, 0) < longest[word] + 1:
                    longest[successor] = longest[word] + 1
                    parent[successor] = word
        for kind, targets in (("phase", phase_words), ("offset", offset_words)):
            for end_track, ends in targets.items():
                low, high, last = None, None, None
                for start in sorted(starts):
                    if words[start] & ends:
                        low, high, last = 2, 2, start
                for word in sorted(middle):
                    if word in longest and words[word] & ends:
                        low = shortest[word] + 1 if low is None else min(low, shortest[word] + 1)
                        if high is None or longest[word] + 1 > high:
                            high, last = longest[word] + 1, word
                chain = []
                if last:
                    chain = [last]
                    while chain[-1] in parent:
                        chain.append(parent[chain[-1]])
                    chain = list(reversed(chain)) + sorted(words[last] & ends)[:1]
                counts[(kind, source_track, end_track)] = (low, high, chain)

    # Report by pair class
    def pair_class(kind, source_track, end_track):
        if source_track == end_track:
            where = "same track"
        elif source_track // TRACKS_PER_PARTITION == end_track // TRACKS_PER_PARTITION:
            where = "same partition"
        else:
            where = "other partition"
        return f"{kind}, {where}"

    classes = defaultdict(list)
    for key, value in counts.items():
        classes[pair_class(*key)].append((key, value))

    print(f"{'error register to':27} {'pairs':>5} {'reached':>7} {'shortest':>8} {'longest':>7}  verdict")
    for kind in ("phase", "offset"):
        for where in ("same track", "same partition", "other partition"):
            name = f"{kind}, {where}"
            pairs = classes[name]
            reached = [(key, value) for key, value in pairs if value[0] is not None]
            unreached = [key for key, value in pairs if value[0] is None]
            if kind == "phase" and unreached:
                failures += len(unreached)
                for _, source_track, end_track in unreached[:10]:
                    print(f"FAIL velocity_loop: no path from track {source_track}'s error register "
                          f"to track {end_track}'s phase accumulator")
            if not reached:
                print(f"{name:27} {len(pairs):5d} {0:7d} {'-':>8} {'-':>7}")
                continue
            low = min(value[0] for _, value in reached)
            high = max(value[1] for _, value in reached)
            bad = kind == "phase" and high > STAGE_LIMIT
            failures += bad
            verdict = "FAIL" if bad else "pass" if kind == "phase" else "note"
            print(f"{name:27} {len(pairs):5d} {len(reached):7d} {low:8d} {high:7d}  {verdict}")
            (_, source_track, end_track), value = max(reached, key=lambda item: item[1][1])
            print(f"  longest, track {source_track} to track {end_track}: " + " -> ".join(value[2]))

    over = sorted(key for key, value in counts.items() if key[0] == "phase" and value[1] and value[1] > STAGE_LIMIT)
    for _, source_track, end_track in over[:10]:
        print(f"FAIL velocity_loop: track {source_track} to track {end_track}'s phase takes "
              f"{counts[('phase', source_track, end_track)][1]} stages")
    print(f"limit: {STAGE_LIMIT} register stages from every error register to every phase accumulator, both counted")
    print("note: the trace stops at the learned offsets; a bridged track's phase takes one more stage "
          "from an offset")
    if failures:
        print(f"FAIL velocity_loop: {failures} misses")
        sys.exit(1)
    print("PASS velocity_loop")


def word_of(instance):
    scope = instance.split("/")[0] + "/" if "/" in instance else ""
    return scope + base_name(instance)


def find_cycle(graph):
    state = {}
    for root in graph:
        if root in state:
            continue
        stack = [(root, iter(graph[root]))]
        state[root] = "open"
        path = [root]
        while stack:
            node, successors = stack[-1]
            for successor in successors:
                if state.get(successor) == "open":
                    return path[path.index(successor):] + [successor]
                if successor not in state:
                    state[successor] = "open"
                    stack.append((successor, iter(graph[successor])))
                    path.append(successor)
                    break
            else:
                state[node] = "done"
                stack.pop()
                path.pop()
    return None


def topological(graph):
    indegree = defaultdict(int)
    for node, successors in graph.items():
        for successor in successors:
            indegree[successor] += 1
    queue = deque(sorted(node for node in graph if indegree[node] == 0))
    order = []
    while queue:
        node = queue.popleft()
        order.append(node)
        for successor in sorted(graph[node]):
            indegree[successor] -= 1
            if indegree[successor] == 0:
                queue.append(successor)
    return order


def default_liberty():
    flow = os.environ.get("FLOW_HOME", "")
    pdk = os.environ.get("PDK_ROOT", "")
    paths = [f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    for sram in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
                 "RM_IHPSG13_1P_512x64_c2_bm_bist"):
        paths.append(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_typ_1p20V_25C.lib")
    return paths


def fail(message):
    print(f"FAIL velocity_loop: {message}")
    sys.exit(1)


if __name__ == "__main__":
    main()
