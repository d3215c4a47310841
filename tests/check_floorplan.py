"""Floorplan and scan targets on the placed partition and top.

    openroad -python -exit tests/check_floorplan.py \
        --partition PARTITION.odb --partition-config flow/tre_partition/config.mk \
        --top TOP.odb --top-config flow/garua_tre/config.mk [--lef FILE ...]

A level's design is an ODB, or a DEF read with the LEF files named by --lef
(technology first). Each check prints one line; any FAIL, or an input that
cannot be read, ends with a nonzero exit.
"""

import argparse
import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification
UTILIZATION = 52.0
# Placement repair adds buffers to the floorplan's cells, so the measured
# figure may stand this far from the target.
UTILIZATION_TOLERANCE = 3.0
PARTITION_SRAM_HALO = 20.0
TOP_SRAM_HALO = 20.0
CHANNEL_MAX = 30.0
# TopMetal2 lines wider than this keep the spacing along a parallel run
# longer than the run length (the kit's TM2.bR)
WIDE_LINE = 5.0
WIDE_SPACING = 5.0
WIDE_RUN = 50.0
CHAIN_MAX = 500
SERVO_WIDTH_SHARE = 0.4
ALLOWED_ORIENTATIONS = {"R0", "R180", "MX", "MY"}
PARTITION = "tre_partition"
SCAN_OUTPUTS = ("Q", "Q_N")

results = {"PASS": 0, "FAIL": 0, "SKIP": 0}
FINAL = False


def report(verdict, name, detail):
    results[verdict] += 1
    print(f"{verdict} {name}: {detail}")


def check(name, ok, detail):
    report("PASS" if ok else "FAIL", name, detail)


def read_settings(path):
    """Make variables of a config.mk and the files it includes, as written."""
    values = {}
    text = open(path).read()
    for line in text.splitlines():
        include = re.match(r"\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)/?(\S+)", line)
        if include:
            values.update(read_settings(os.path.join(os.path.dirname(path), include.group(1))))
            continue
        assignment = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if assignment:
            values[assignment.group(1)] = assignment.group(2)
    return values


def load(path, lefs):
    for name in [path] + lefs:
        if not os.path.isfile(name):
            raise OSError(f"cannot read {name}")
    # OpenROAD aborts on a file that is no database, so look at its header first.
    if not path.endswith(".def"):
        with open(path, "rb") as source:
            if source.read(8) != b"EHTABDAN":
                raise OSError(f"{path} is no OpenDB database")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise OSError(f"no design in {path}")
    return db, block


class Level:
    def __init__(self, block):
        self.block = block
        self.scale = block.getDbUnitsPerMicron()
        self.die = self.box(block.getDieArea())
        self.core = self.box(block.getCoreArea())
        self.macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        self.cells = [inst for inst in block.getInsts()
                      if not inst.getMaster().isBlock() and inst.isPlaced()
                      and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")
                      and "decap" not in inst.getMaster().getName()]

        self.legal = self.legalized()

    def legalized(self):
        """Whether every cell stands on a row's site grid, as after legalization."""
        rows = {}
        for row in self.block.getRows():
            x, y = row.getOrigin()
            rows.setdefault(y, []).append((x, row.getBBox().xMax(), row.getSite().getWidth()))
        for inst in self.cells:
            x, y = inst.getLocation()
            if not any(x0 <= x < x1 and (x - x0) % width == 0 for x0, x1, width in rows.get(y, [])):
                return False
        return True

    def box(self, rect):
        return (rect.xMin() / self.scale, rect.yMin() / self.scale, rect.xMax() / self.scale, rect.yMax() / self.scale)

    def halo(self, inst):
        halo = inst.getHalo()
        if halo is None:
            return (0.0, 0.0, 0.0, 0.0)
        return self.box(halo)

    def keep_out(self, inst):
        x0, y0, x1, y1 = self.box(inst.getBBox())
        left, bottom, right, top = self.halo(inst)
        return (x0 - left, y0 - bottom, x1 + right, y1 + top)

    def pin_boxes(self, bterm):
        return [self.box(shape) for pin in bterm.getBPins() for shape in pin.getBoxes()]

    def side(self, box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        edges = {"west": x - self.die[0], "east": self.die[2] - x, "south": y - self.die[1], "north": self.die[3] - y}
        edge = min(edges, key=edges.get)
        return edge if edges[edge] <= 2.0 else "inside"


def wire_points(wire):
    """(layer, x, y) at each point of a routed signal wire, in dbu."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, points = None, []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return points
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            points.append((layer, point[0], point[1]))


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def clip(box, to):
    return (max(box[0], to[0]), max(box[1], to[1]), min(box[2], to[2]), min(box[3], to[3]))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def cell_area(level):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in level.cells) / level.scale ** 2


def check_halos(prefix, level, want):
    inside = {}
    for inst in level.macros:
        keep_out = level.keep_out(inst)
        inside[inst.getName()] = [cell.getName() for cell in level.cells if overlap(level.box(cell.getBBox()), keep_out)]
        if inst.getMaster().getName() != PARTITION:
            smallest = min(level.halo(inst))
            check(f"{prefix} halo {inst.getName()}", smallest >= want - 1e-3,
                  f"{smallest:.2f} um, want at least {want:.1f} um")
    intruders = [f"{name}: {cells[0]}" for name, cells in inside.items() if cells]
    count = sum(len(cells) for cells in inside.values())
    if not level.legal:
        report("SKIP", f"{prefix} halos kept clear",
               f"not legalized yet, so {count} cells inside halos are not judged")
        return
    check(f"{prefix} halos kept clear", not count, f"{count} cells inside the halos of {len(level.macros)} macros"
          + (f" ({', '.join(intruders[:3])})" if intruders else ""))


def check_layers(prefix, level, settings, limits):
    tech = level.block.getTech()
    want = limits["routing"]["top_layer"]
    setting = settings.get("MAX_ROUTING_LAYER")
    check(f"{prefix} routing layer setting", setting == want, f"MAX_ROUTING_LAYER {setting}, specification {want}")
    top = tech.findLayer(want).getRoutingLevel()
    supply_top = tech.findLayer(limits["routing"]["top_supply_layer"]).getRoutingLevel()
    high = set()
    for net in level.block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    if shape.getTechLayer().getRoutingLevel() > (supply_top if special else top):
                        high.add(shape.getTechLayer().getName())
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer()
                if layer.getRoutingLevel() > (supply_top if special else top):
                    high.add(layer.getName())
        if net.getWire() is not None and not special:
            for layer, _, _ in wire_points(net.getWire()):
                if layer.getRoutingLevel() > top:
                    high.add(layer.getName())
    check(f"{prefix} routing layers", not high, f"signals up to {want}, supplies up to "
          f"{limits['routing']['top_supply_layer']}" + (f"; found {' '.join(sorted(high))}" if high else ""))


def next_scan_input(net):
    """The nearest SCD pin behind a net, through buffers and delay cells.

    Hold repair puts buffers on the scan path, and a flop's output also
    feeds its logic, so the search goes breadth first and follows every
    cell with one input and one output."""
    frontier, seen = [net], {net.getName()}
    while frontier:
        found, following = None, []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                if pin == "SCD":
                    found = found or iterm
                    continue
                if inst.getMaster().isBlock():
                    continue
                inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
                outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
                if len(inputs) == 1 and len(outputs) == 1 and outputs[0].getNet().getName() not in seen:
                    seen.add(outputs[0].getNet().getName())
                    following.append(outputs[0].getNet())
        if found:
            return found
        frontier = following
    return None


def scan_chains(level):
    """Length of each chain from a scan_in port to its last scan flop."""
    chains = {}
    for bterm in level.block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        length, net, flops = 0, bterm.getNet(), set()
        while net is not None:
            scan_input = next_scan_input(net)
            if scan_input is None or scan_input.getInst().getName() in flops:
                break
            flops.add(scan_input.getInst().getName())
            length += 1
            net = next((out.getNet() for out in scan_input.getInst().getITerms()
                        if out.isOutputSignal() and out.getNet() and out.getMTerm().getName() in SCAN_OUTPUTS), None)
        chains[bterm.getName()] = length
    return chains


def check_wide_spacing(prefix, level, layer_name):
    lines = []
    for net in level.block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == layer_name:
                    box = level.box(shape)
                    if min(box[2] - box[0], box[3] - box[1]) > WIDE_LINE:
                        lines.append(box)
    closest = None
    for index, a in enumerate(lines):
        for b in lines[index + 1:]:
            for across, along in ((1, 0), (0, 1)):
                run = min(a[along + 2], b[along + 2]) - max(a[along], b[along])
                gap = max(a[across], b[across]) - min(a[across + 2], b[across + 2])
                if run > WIDE_RUN and 0 < gap and (closest is None or gap < closest[0]):
                    closest = (gap, run, a)
    ok = closest is None or closest[0] >= WIDE_SPACING
    detail = f"{len(lines)} lines wider than {WIDE_LINE:.0f} um"
    if closest:
        detail += f", closest {closest[0]:.2f} um apart along {closest[1]:.0f} um at {closest[2][0]:.0f} {closest[2][1]:.0f}"
    check(f"{prefix} {layer_name} wide spacing", ok, detail + f", want at least {WIDE_SPACING:.0f} um")


def check_chains(prefix, level, settings):
    setting = settings.get("SCAN_MAX_LENGTH")
    if setting is not None:
        check(f"{prefix} chain length setting", int(setting) <= CHAIN_MAX, f"SCAN_MAX_LENGTH {setting}")
    chains = scan_chains(level)
    stitched = {name: length for name, length in chains.items() if length}
    if not stitched:
        report("SKIP", f"{prefix} scan chains", f"none stitched yet ({len(chains)} scan_in ports reach no scan flop)")
        return
    longest = max(stitched, key=stitched.get)
    check(f"{prefix} scan chains", stitched[longest] <= CHAIN_MAX,
          f"{len(stitched)} of {len(chains)} stitched, longest {longest} with {stitched[longest]} flops")


def check_partition(path, config, lefs):
    db, block = load(path, lefs)
    level = Level(block)
    settings = read_settings(config)
    limits = tomllib.load(open(os.path.join(ROOT, "signoff", "tre_partition.limits.toml"), "rb"))

    # Utilization over the core less macros and halos
    blocked = union_area([clip(level.keep_out(inst), level.core) for inst in level.macros])
    free = (level.core[2] - level.core[0]) * (level.core[3] - level.core[1]) - blocked
    utilization = 100 * cell_area(level) / free
    if FINAL:
        # The clock tree and repairs add cells after placement, and the
        # specification's figure is the starting one.
        report("SKIP", "partition utilization", f"{utilization:.1f}% of {free:.0f} um2 on the final layout; "
               f"the {UTILIZATION:.0f}% target applies at the start")
    else:
        check("partition utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"{utilization:.1f}% of {free:.0f} um2, target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")

    check_halos("partition", level, PARTITION_SRAM_HALO)

    # SRAM rows: the north row at R0, the south row at MX, facing each other
    middle = (level.core[1] + level.core[3]) / 2
    for inst in level.macros:
        box = level.box(inst.getBBox())
        row, want = ("north", "R0") if (box[1] + box[3]) / 2 > middle else ("south", "MX")
        check(f"partition orientation {inst.getName()}", inst.getOrient() == want,
              f"{row} row at {inst.getOrient()}, want {want}")

    # Pin sides, and the neighbour buses level across an abutment
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        want = "west" if name.startswith("nbr_lo") else "east" if name.startswith("nbr_hi") else "north"
        sides = {level.side(box) for box in level.pin_boxes(bterm)} or {"unplaced"}
        if sides != {want}:
            wrong.append(f"{name} {'/'.join(sorted(sides))}")
    check("partition pin sides", not wrong, "interface north, nbr_lo west, nbr_hi east"
          + (f"; wrong: {', '.join(wrong[:4])}" if wrong else ""))
    crooked = []
    for out_side, in_side in (("nbr_hi_out", "nbr_lo_in"), ("nbr_hi_in", "nbr_lo_out")):
        for bit in range(18):
            a, b = block.findBTerm(f"{out_side}[{bit}]"), block.findBTerm(f"{in_side}[{bit}]")
            if a is None or b is None or not level.pin_boxes(a) or not level.pin_boxes(b):
                continue
            if abs(level.pin_boxes(a)[0][1] - level.pin_boxes(b)[0][1]) > 1e-3:
                crooked.append(f"{out_side}[{bit}]")
    check("partition neighbour pins level", not crooked,
          "each nbr_hi pin faces its nbr_lo pin" + (f"; not: {', '.join(crooked[:4])}" if crooked else ""))

    check_layers("partition", level, settings, limits)
    check_chains("partition", level, settings)


def check_top(path, config, lefs):
    db, block = load(path, lefs)
    level = Level(block)
    settings = read_settings(config)
    limits = tomllib.load(open(os.path.join(ROOT, "signoff", "garua_tre.limits.toml"), "rb"))
    parts = {inst.getName(): inst for inst in level.macros if inst.getMaster().getName() == PARTITION}

    # Partitions: u_part0 at R180 in the arm, the base row at R0
    check("top partitions", sorted(parts) == ["u_part0", "u_part1", "u_part2", "u_part3"],
          f"found {' '.join(sorted(parts)) or 'none'}")
    for name, inst in sorted(parts.items()):
        want = "R180" if name == "u_part0" else "R0"
        orient = inst.getOrient()
        check(f"top orientation {name}", orient == want and orient in ALLOWED_ORIENTATIONS, f"{orient}, want {want}")

    # Channels between partitions side by side, plain
    row = sorted((level.box(inst.getBBox()) for inst in parts.values()), key=lambda box: box[0])
    for left, right in zip(row, row[1:]):
        if min(left[3], right[3]) <= max(left[1], right[1]):
            continue
        gap = right[0] - left[2]
        channel = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
        inside = sum(1 for cell in level.cells if overlap(level.box(cell.getBBox()), channel))
        if not level.legal:
            inside = 0
        check(f"top channel at x {left[2]:.0f}", 0 <= gap <= CHANNEL_MAX and inside == 0,
              f"{gap:.2f} um wide (at most {CHANNEL_MAX:.0f}), "
              + (f"{inside} cells in it" if level.legal else "cells not judged before legalization"))

    check_halos("top", level, TOP_SRAM_HALO)

    # Servo controller: the northeast 40% of the width and half of the height
    x0 = level.die[0] + (1 - SERVO_WIDTH_SHARE) * (level.die[2] - level.die[0])
    y0 = (level.die[1] + level.die[3]) / 2
    servo = (x0 + 1e-3, y0 + 1e-3, level.die[2], level.die[3])
    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlap(level.box(inst.getBBox()), servo)]
    wires = set()
    for net in block.getNets():
        for wire in net.getSWires():
            if any(overlap(level.box(shape), servo) for shape in wire.getWires()):
                wires.add(net.getName())
        # A wire can enter the servo only across its west or south edge, so it
        # has a point inside.
        if net.getWire() is not None and any(servo[0] < x / level.scale and servo[1] < y / level.scale
                                             for _, x, y in wire_points(net.getWire())):
            wires.add(net.getName())
    pins = [bterm.getName() for bterm in block.getBTerms() if any(overlap(box, servo) for box in level.pin_boxes(bterm))]
    rows = [r.getName() for r in block.getRows() if overlap(level.box(r.getBBox()), servo)]
    check("top servo region empty", not (cells or wires or pins or rows),
          f"x >= {x0:.1f}, y >= {y0:.1f}: {len(cells)} cells, {len(wires)} nets with wires, "
          f"{len(pins)} pins, {len(rows)} rows")
    tech = block.getTech()
    covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and level.box(obstruction.getBBox())[0] <= x0 + 1 and level.box(obstruction.getBBox())[1] <= y0 + 1
               and level.box(obstruction.getBBox())[2] >= level.die[2] - 1
               and level.box(obstruction.getBBox())[3] >= level.die[3] - 1}
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    missing = [name for name in layers if name not in covered]
    check("top servo routing blockage", not missing,
          f"{len(layers) - len(missing)} of {len(layers)} routing layers blocked"
          + (f"; open: {' '.join(missing)}" if missing else ""))

    # Pin sides
    strip_east = min((level.box(inst.getBBox())[0] for name, inst in parts.items() if name != "u_part0"),
                     default=level.die[2])
    arm = level.box(parts["u_part0"].getBBox()) if "u_part0" in parts else level.die
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = level.pin_boxes(bterm)
        sides = {level.side(box) for box in boxes} or {"unplaced"}
        if name in ("clk_fast", "clk_slow", "scan_clk"):
            ok = sides == {"north"} and all(arm[2] <= box[0] and box[2] <= x0 for box in boxes)
            want = "north over the hub"
        elif name.startswith("det_"):
            ok = sides == {"south"} and all(box[2] <= strip_east for box in boxes)
            want = "south in the west strip"
        else:
            ok = sides == {"west"}
            want = "west"
        if not ok:
            wrong.append(f"{name} {'/'.join(sorted(sides))} (want {want})")
    check("top pin sides", not wrong, "clocks north over the hub, det_* south-west, the rest west"
          + (f"; wrong: {', '.join(wrong[:4])}" if wrong else ""))

    check_layers("top", level, settings, limits)
    check_wide_spacing("top", level, limits["routing"]["top_supply_layer"])
    check_chains("top", level, settings)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition")
    parser.add_argument("--partition-config", default=os.path.join(ROOT, "flow", "tre_partition", "config.mk"))
    parser.add_argument("--top")
    parser.add_argument("--top-config", default=os.path.join(ROOT, "flow", "garua_tre", "config.mk"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--final", action="store_true", help="final layouts: report utilization without judging it")
    args = parser.parse_args(sys.argv[1:])
    if not (args.partition or args.top):
        parser.error("name --partition, --top or both")
    global FINAL
    FINAL = args.final

    for label, path, config, run in (("partition", args.partition, args.partition_config, check_partition),
                                     ("top", args.top, args.top_config, check_top)):
        if path is None:
            report("SKIP", label, "no design named")
            continue
        try:
            run(path, config, args.lef)
        except (OSError, RuntimeError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            report("FAIL", f"{label} read", f"{path}: {error}")

    print(f"{results['PASS']} passed, {results['FAIL']} failed, {results['SKIP']} skipped")
    sys.exit(1 if results["FAIL"] else 0)


if __name__ == "__main__":
    main()
