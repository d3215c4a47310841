"""L floorplan of garua_tre around the servo controller.

Run by OpenROAD's Python in two steps:
    openroad -python -exit floorplan.py outline 1_synth.odb floorplan_area.mk
    openroad -python -exit floorplan.py place 2_1_floorplan.odb 2_2_floorplan_macro.odb

The outline follows from the partition's LEF size (Wp x Hp, read from the
database), so a new partition outline moves everything with it:

    width  W = margin + strip + 3 Wp + 2 channel + east strip + margin
    height H = 2 (margin + Hp + band)

The base row (u_part1 to u_part3) sits on the south core edge with the west
strip beside it, and the band of top logic runs above it across the full
width. The servo controller takes x >= 0.6 W and y >= H / 2, so the band's
top edge is at H / 2, which fixes H. The west arm above it holds u_part0 at
R180 on the band, then the hub. The die is the L's bounding box, and the
servo's corner is kept out by blockages on every layer.

With margins of 10.08 and 11.34 um, a 240 um strip, 20.16 um channels, a
40.32 um east strip and a 250 um band (band top rounded to a row), a
partition of 1,660.32 x 1,001.70 um gives 10.08 + 240 + 3 x 1,660.32 +
2 x 20.16 + 40.32 + 10.08 = 5,321.76 um by 2 x 1,262.52 = 2,525.04 um.
"""

import math
import sys

import odb

# Grid
# Partition pins sit on the 0.48 um site grid across and the 0.42 um track
# grid along, as do the top's Metal1 to Metal5 tracks, so a partition whose
# origin is on both grids has every pin on a track, at R0 and R180 alike.
SITE_WIDTH = 0.48
TRACK_PITCH_Y = 0.42
ROW_HEIGHT = 3.78
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT

# Sizes
# The strip holds capture, the ring node, the u_part0 to u_part1 neighbour
# exchange and the output FIFO (0.074 mm2 of cells), and its south edge
# takes the 147 detector pins at 1.44 um. Channels between partitions carry
# only the neighbour buses straight across, so they are kept free of cells by
# the partitions' halos, which meet in the middle.
STRIP = 240.0
CHANNEL = 42 * SITE_WIDTH
BAND = 250.0
# u_part3's upper neighbour inputs face east and are tied off there. Without
# rows beside them the ties and diodes went 500 um up into the band and their
# wires overflowed the 10 um margin, so a narrow strip of rows is kept there.
EAST_STRIP = 2 * CHANNEL
SERVO_WIDTH_SHARE = 0.4
PARTITION_HALO = CHANNEL / 2
SRAM_HALO = 20.0

# Output FIFO
# Its cells are held to the strip's south part, above the detector pins, so
# that det_ready reaches the read side over a short, compact tree. The region
# is as tall as its cells need at this density.
FIFO_PREFIX = "u_result."
FIFO_DENSITY = 0.5

# Hub
# The velocity buffers sit side by side at R0, pins down towards the loop
# logic and the band, with a gap over the clock root that the trunk from the
# north clock pins runs down through.
TRUNK_GAP = 60.0
HUB_LOGIC = 150.0

PARTITION = "tre_partition"
VELOCITY_BUFFER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
CORE_CLOCK_PORTS = ["clk_fast", "clk_slow"]
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Pins
# West edge, south to north: scan, resets, capture around the band, ring.
# South edge, west to east from the strip's west end: the detector bus with
# det_clk in its middle. North edge: the core clocks over the clock root.
SIDE_LAYER = "Metal3"
UPRIGHT_LAYER = "Metal4"
PIN_WIDTH = 0.2
PIN_DEPTH = 1.0
SCAN_PINS = [("scan_in", range(56)), ("scan_out", range(56)), ("scan_en", None), ("scan_mode", None)]
RESET_PINS = [("core_rst_n", None), ("cap_rst_n", None), ("ring_rst_n", None)]
CAPTURE_PINS = [("cap_data", range(64)), ("cap_valid", None), ("cap_clk", None), ("cap_data", range(64, 128))]
RING_PINS = [("ring_clk", None), ("ring_in_valid", None), ("ring_in_data", range(16)),
             ("ring_out_valid", None), ("ring_out_data", range(16))]
DETECTOR_PINS = [("det_data", range(64)), ("det_valid", None), ("det_last", None), ("det_clk", None), ("det_ready", None),
                 ("det_dropout", range(16)), ("det_data", range(64, 128))]
CLOCK_PINS = [("clk_slow", None), ("clk_fast", None), ("scan_clk", None)]
CLOCK_PIN_SPACING = 10.0


def load(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def snap(value, pitch):
    return round(value / pitch) * pitch


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-6) * pitch


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-6) * pitch


def master_size(block, name):
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    if name not in masters:
        raise SystemExit(f"floorplan: no instance of {name}")
    master = masters[name]
    return microns(block, master.getWidth()), microns(block, master.getHeight())


def geometry(block):
    """Every place and size of the floorplan, from the masters' sizes."""
    part_width, part_height = master_size(block, PARTITION)
    sram_width, sram_height = master_size(block, VELOCITY_BUFFER)
    g = {"part_width": part_width, "part_height": part_height}

    # Base row and band
    x = snap(MARGIN_X + STRIP, SITE_WIDTH)
    g["part_x"] = [x, x + part_width + CHANNEL, x + 2 * (part_width + CHANNEL)]
    g["part_y"] = MARGIN_Y
    core_x1 = g["part_x"][2] + part_width + EAST_STRIP
    band_top = snap(MARGIN_Y + part_height + BAND, ROW_HEIGHT)
    g["band"] = (MARGIN_Y + part_height, band_top)
    die_width = core_x1 + MARGIN_X
    die_height = 2 * band_top
    g["die"] = (0.0, 0.0, die_width, die_height)
    g["core"] = (MARGIN_X, MARGIN_Y, core_x1, die_height - MARGIN_Y)

    # Servo controller, rounded to take at least its share
    servo_x = snap_down((1 - SERVO_WIDTH_SHARE) * die_width, SITE_WIDTH)
    g["servo"] = (servo_x, band_top, die_width, die_height)

    # West arm: u_part0 on the band, then the hub up to the servo
    g["arm_part"] = (g["part_x"][0], band_top)
    hub_x0 = g["part_x"][0] + part_width + PARTITION_HALO
    g["hub"] = (hub_x0, band_top, servo_x, die_height - MARGIN_Y)
    # The root goes below u_part0's halo. Fixed cells in the band's top row
    # keep the tapcell step from cutting that row under u_part0, and its
    # Metal1 rail then runs 0.22 um into the partition's obstruction.
    root_x = snap(die_width / 2, SITE_WIDTH)
    g["root"] = (root_x, band_top - PARTITION_HALO)
    g["sram"] = [(snap(root_x - TRUNK_GAP / 2 - sram_width, SITE_WIDTH), snap(band_top + HUB_LOGIC, TRACK_PITCH_Y)),
                 (snap(root_x + TRUNK_GAP / 2, SITE_WIDTH), snap(band_top + HUB_LOGIC, TRACK_PITCH_Y))]

    # The arm must hold u_part0 and both buffers with their halos, and the
    # band must run under the servo, whatever the partition's size.
    if g["sram"][0][0] - SRAM_HALO < hub_x0 or g["sram"][1][0] + sram_width + SRAM_HALO > servo_x:
        raise SystemExit(f"floorplan: the velocity buffers do not fit the hub {hub_x0:.1f} to {servo_x:.1f}")
    if band_top + part_height > die_height - MARGIN_Y:
        raise SystemExit("floorplan: u_part0 does not fit the west arm")
    return g


def outline(synth_odb, area_mk):
    db, block = load(synth_odb)
    g = geometry(block)
    x0, y0, x1, y1 = g["core"]
    print(f"floorplan: partition {g['part_width']:.2f} x {g['part_height']:.2f} um")
    print(f"floorplan: die {g['die'][2]:.2f} x {g['die'][3]:.2f} um, core {x1 - x0:.2f} x {y1 - y0:.2f} um")
    print(f"floorplan: servo from x {g['servo'][0]:.2f} and y {g['servo'][1]:.2f}")
    with open(area_mk, "w") as out:
        out.write(f"# Written by floorplan.py outline from {synth_odb}\n")
        out.write(f"export DIE_AREA = 0 0 {g['die'][2]:.2f} {g['die'][3]:.2f}\n")
        out.write(f"export CORE_AREA = {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}\n")


def keep_out(block, x0, y0, x1, y1):
    """A hard placement blockage, clipped to the core."""
    core = block.getCoreArea()
    box = (max(dbu(block, x0), core.xMin()), max(dbu(block, y0), core.yMin()),
           min(dbu(block, x1), core.xMax()), min(dbu(block, y1), core.yMax()))
    if box[0] < box[2] and box[1] < box[3]:
        odb.dbBlockage_create(block, *box)


def place_macro(block, inst, x, y, orient, halo):
    inst.setOrient(orient)
    inst.setLocation(dbu(block, x), dbu(block, y))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, dbu(block, halo), dbu(block, halo), dbu(block, halo), dbu(block, halo))
    box = inst.getBBox()
    keep_out(block, microns(block, box.xMin()) - halo, microns(block, box.yMin()) - halo,
             microns(block, box.xMax()) + halo, microns(block, box.yMax()) + halo)
    print(f"floorplan: {inst.getName()} ({inst.getMaster().getName()}) at "
          f"{microns(block, box.xMin()):.2f} {microns(block, box.yMin()):.2f} {orient}")


def trim_rows(block, servo_x, servo_y):
    """Rows that reach servo_y end at servo_x, so no rail or cell enters the servo.

    The band's top row counts too: its upper rail lies on the servo's edge,
    half inside the keep-out, where no via can reach it.
    """
    for row in list(block.getRows()):
        x, y = row.getOrigin()
        if row.getBBox().yMax() < dbu(block, servo_y) or row.getBBox().xMax() <= dbu(block, servo_x):
            continue
        site = row.getSite()
        sites = (dbu(block, servo_x) - x) // site.getWidth()
        name, orient, direction, spacing = row.getName(), row.getOrient(), row.getDirection(), row.getSpacing()
        odb.dbRow_destroy(row)
        odb.dbRow_create(block, name, site, x, y, orient, direction, sites, spacing)


def clock_root(block):
    """Cells between the core clock ports and the core clock net.

    Walks forward from clk_fast and clk_slow through the rate switch's clock
    gates and muxes and the test mux, and stops at flops and at the net that
    reaches a partition's clock pin. The switch's enable flops hang on the
    port nets and come along.
    """
    found = []
    seen = set()
    nets = [block.findBTerm(name).getNet() for name in CORE_CLOCK_PORTS]
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()):
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst in found:
                continue
            found.append(inst)
            outputs = [out for out in inst.getITerms() if out.isOutputSignal()]
            if any(out.getMTerm().getName() in ("Q", "Q_N") for out in outputs):
                continue
            nets += [out.getNet() for out in outputs]
    if not found:
        raise SystemExit("floorplan: no clock root found behind clk_fast and clk_slow")
    return found


def place_clock_root(block, cells, x, y):
    """One row of cells centred on x in the highest row below y, fixed."""
    row = max((r for r in block.getRows() if microns(block, r.getBBox().yMax()) <= y + 1e-3
               and r.getBBox().xMin() <= dbu(block, x) <= r.getBBox().xMax()),
              key=lambda r: r.getOrigin()[1])
    row_y = row.getOrigin()[1]
    width = sum(cell.getMaster().getWidth() for cell in cells)
    left = dbu(block, snap(x, SITE_WIDTH)) - width // 2
    left -= (left - row.getOrigin()[0]) % row.getSite().getWidth()
    for cell in cells:
        cell.setOrient(row.getOrient())
        cell.setLocation(left, row_y)
        cell.setPlacementStatus("FIRM")
        left += cell.getMaster().getWidth()
    print(f"floorplan: clock root of {len(cells)} cells at {x:.2f} {microns(block, row_y):.2f}: "
          + " ".join(cell.getName() for cell in cells))


def port_order(block, groups):
    order = []
    for name, bits in groups:
        names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
        for port in names:
            bterm = block.findBTerm(port)
            if bterm is None:
                raise SystemExit(f"floorplan: no port {port}")
            order.append(bterm)
    return order


def place_pin(block, bterm, layer, x0, y0, x1, y1):
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, dbu(block, x0), dbu(block, y0), dbu(block, x1), dbu(block, y1))
    pin.setPlacementStatus("FIRM")


def west_pins(block, layer, groups, y, pitch):
    y = snap(y, TRACK_PITCH_Y)
    for bterm in port_order(block, groups):
        place_pin(block, bterm, layer, 0.0, y - PIN_WIDTH / 2, PIN_DEPTH, y + PIN_WIDTH / 2)
        y += pitch
    return y


def upright_pins(block, layer, groups, x, pitch, edge_y, inward):
    x = snap(x, SITE_WIDTH)
    for bterm in port_order(block, groups):
        place_pin(block, bterm, layer, x - PIN_WIDTH / 2, min(edge_y, edge_y + inward),
                  x + PIN_WIDTH / 2, max(edge_y, edge_y + inward))
        x += pitch
    return x


def place(floorplan_odb, macro_odb):
    db, block = load(floorplan_odb)
    tech = db.getTech()
    g = geometry(block)

    # Partitions
    # u_part1 to u_part3 in the base row at R0, interface edge north onto the
    # band. u_part0 on the band at R180, so its interface faces south onto
    # the band and its upper neighbour pins face west into the strip.
    partitions = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION}
    if sorted(partitions) != ["u_part0", "u_part1", "u_part2", "u_part3"]:
        raise SystemExit(f"floorplan: expected u_part0 to u_part3, found {sorted(partitions)}")
    place_macro(block, partitions["u_part0"], *g["arm_part"], "R180", PARTITION_HALO)
    for index, x in enumerate(g["part_x"], start=1):
        place_macro(block, partitions[f"u_part{index}"], x, g["part_y"], "R0", PARTITION_HALO)

    # Velocity buffers
    buffers = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == VELOCITY_BUFFER),
                     key=lambda inst: inst.getName())
    if len(buffers) != 2:
        raise SystemExit(f"floorplan: expected two {VELOCITY_BUFFER}, found {len(buffers)}")
    for inst, (x, y) in zip(buffers, g["sram"]):
        place_macro(block, inst, x, y, "R0", SRAM_HALO)

    # Servo controller
    # Nothing of ours is placed or routed there: a hard placement blockage
    # and an obstruction on every routing layer.
    x0, y0, x1, y1 = g["servo"]
    keep_out(block, x0, y0, x1, y1)
    for name in ROUTING_LAYERS:
        odb.dbObstruction_create(block, tech.findLayer(name), dbu(block, x0), dbu(block, y0),
                                 dbu(block, x1), dbu(block, y1))
    trim_rows(block, x0, y0)
    print(f"floorplan: servo keep-out {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}")

    # Output FIFO in the strip's south end, up to the band
    fifo = [inst for inst in block.getInsts() if inst.getName().startswith(FIFO_PREFIX)]
    if not fifo:
        raise SystemExit(f"floorplan: no registers under {FIFO_PREFIX}")
    region = odb.dbRegion_create(block, "output_fifo")
    region.setRegionType("INCLUSIVE")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in fifo) / dbu(block, 1) ** 2
    x0, y0 = g["core"][0], g["core"][1]
    x1 = g["part_x"][0] - PARTITION_HALO
    y1 = min(y0 + snap_up(area / FIFO_DENSITY / (x1 - x0), ROW_HEIGHT), g["band"][0])
    odb.dbBox_create(region, dbu(block, x0), dbu(block, y0), dbu(block, x1), dbu(block, y1))
    for inst in fifo:
        region.addInst(inst)
    print(f"floorplan: {len(fifo)} output FIFO cells ({area:.0f} um2) held to {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}")

    # Core clock root at the band's centre, below the hub
    place_clock_root(block, clock_root(block), *g["root"])

    # Pins
    side = tech.findLayer(SIDE_LAYER)
    upright = tech.findLayer(UPRIGHT_LAYER)
    band_y0, band_y1 = g["band"]
    capture_pitch = 4 * TRACK_PITCH_Y
    capture_count = len(port_order(block, CAPTURE_PINS))
    y = snap((band_y0 + band_y1 - (capture_count - 1) * capture_pitch) / 2, TRACK_PITCH_Y)
    top = west_pins(block, side, CAPTURE_PINS, y, capture_pitch)
    top = west_pins(block, side, RESET_PINS, top + 10.0, capture_pitch)
    west_pins(block, side, RING_PINS, top + 10.0, capture_pitch)
    scan_pitch = 2 * TRACK_PITCH_Y
    scan_count = len(port_order(block, SCAN_PINS))
    west_pins(block, side, SCAN_PINS, snap(y - 20.0 - scan_count * scan_pitch, TRACK_PITCH_Y), scan_pitch)

    detector_pitch = 3 * SITE_WIDTH
    east = upright_pins(block, upright, DETECTOR_PINS, snap(g["core"][0] + 5.0, SITE_WIDTH), detector_pitch,
                        0.0, PIN_DEPTH)
    if east > g["part_x"][0] - PARTITION_HALO:
        raise SystemExit(f"floorplan: detector pins reach {east:.1f}, beyond the west strip")

    root_x = g["root"][0]
    upright_pins(block, upright, CLOCK_PINS, root_x - CLOCK_PIN_SPACING, CLOCK_PIN_SPACING,
                 g["die"][3], -PIN_DEPTH)

    unplaced = [bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    if unplaced:
        raise SystemExit(f"floorplan: ports without a place: {' '.join(unplaced)}")

    odb.write_db(db, macro_odb)


if __name__ == "__main__":
    step, source, target = sys.argv[1:4]
    if step == "outline":
        outline(source, target)
    elif step == "place":
        place(source, target)
    else:
        raise SystemExit(f"floorplan: unknown step {step}")
