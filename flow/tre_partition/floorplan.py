"""Floorplan of tre_partition: die size, SRAM rows, halos and pins.

Run by OpenROAD's Python in two steps:
    openroad -python -exit floorplan.py size 1_synth.odb floorplan_area.mk
    openroad -python -exit floorplan.py place 2_1_floorplan.odb 2_2_floorplan_macro.odb
"""

import math
import re
import sys

import odb

HALO = 20.0
UTILIZATION = 0.52
# Each gap of the north row holds a column of port registers this wide
# besides the halos, and the interface wires pass through it.
GAP_CELLS = 30.0
# The 10 um core margin, rounded up to the site width across and the row
# height up, so that rows and Metal1 to Metal5 tracks share one grid.
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_PITCH_Y = 0.42
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT

SAMPLE_BUFFER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PHASE_BUFFER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# Pin groups, west to east along the north edge, one group a gap of the
# north row. The capture side faces the sample buffer, the sequencer and the
# loop the middle, and results and register access the phase buffer.
NORTH_GAPS = [
    ["cap_clk", "cap_rst_n", "smp_we", "smp_buf", "smp_addr", "smp_data"],
    ["core_clk", "core_rst_n", "seq_adv", "seq_first", "seq_dir", "seq_rd", "seq_sbuf", "seq_addr",
     "seq_pbank", "seq_slip", "seq_tail", "seq_fresh", "seq_flush", "vel_v", "vel_zero", "perr_sum", "perr_cnt", "scan_en", "scan_mode",
     "scan_in", "scan_out", "reg_slice_th", "reg_drop_lo", "reg_drop_hi", "reg_kp_shift", "reg_off_shift"],
    ["rt_valid", "rt_data", "rt_dropout", "reg_rd", "reg_bank", "reg_addr", "reg_track", "reg_rvalid",
     "reg_rdata"],
]
# Bottom to top. The present bit sits last, so that a partition's nbr_hi_out
# and nbr_hi_in face the next one's nbr_lo_in and nbr_lo_out bit for bit.
WEST_PINS = [("nbr_lo_in", range(0, 17)), ("nbr_lo_out", range(0, 17)), ("nbr_lo_in", [17])]
EAST_PINS = [("nbr_hi_out", range(0, 17)), ("nbr_hi_in", range(0, 17)), ("nbr_hi_in", [17])]
NORTH_LAYER = "Metal4"
SIDE_LAYER = "Metal3"
PIN_WIDTH = 0.2
PIN_DEPTH = 1.0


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


def die_area_goal():
    text = open("signoff/tre_partition.limits.toml").read()
    found = re.search(r'\[\[goal\]\]\s*figure\s*=\s*"die_area_um2"\s*max\s*=\s*([0-9.]+)', text)
    if not found:
        sys.exit("floorplan: no die_area_um2 goal in signoff/tre_partition.limits.toml")
    return float(found.group(1))


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-6) * pitch


def size(synth_odb, area_mk):
    db, block = load(synth_odb)

    def area(master):
        return microns(block, master.getWidth()) * microns(block, master.getHeight())

    # What the placer will see: no ABC buffers, scan twins for flops, one tie
    # cell for each tied pin (every flop has a reset pin, so a flop without a
    # reset ties it high) and one buffer at each port.
    cells = 0.0
    buffers = 0.0
    scan_growth = 0.0
    ties = 0.0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.setdefault(master.getName(), []).append(master)
        elif master.getName().startswith("sg13g2_buf_"):
            buffers += area(master)
        elif master.getName().startswith("sg13g2_tie"):
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet():
                    loads = [load for load in iterm.getNet().getITerms() if load.isInputSignal()]
                    ties += area(master) * (len(loads) + len(iterm.getNet().getBTerms()))
        else:
            cells += area(master)
            twin = SCAN_TWINS.get(master.getName())
            if twin:
                scan_growth += area(db.findMaster(twin)) - area(master)
    port_buffers = len(block.getBTerms()) * area(db.findMaster("sg13g2_buf_1"))

    sample = macros[SAMPLE_BUFFER][0]
    phase = macros[PHASE_BUFFER][0]
    sample_width, sample_height = microns(block, sample.getWidth()), microns(block, sample.getHeight())
    phase_width, phase_height = microns(block, phase.getWidth()), microns(block, phase.getHeight())

    # Width: one row of a sample and a phase buffer, with a gap at each end
    # (cells, then a halo) and one in the middle (halo, cells, halo).
    core_width = sample_width + phase_width + 3 * GAP_CELLS + 4 * HALO
    core_width = snap_up(core_width, SITE_WIDTH)

    # Height: the rows sit flush with the north and south core edges, so each
    # macro blocks its own area plus a halo on three sides.
    blocked = 2 * ((sample_width + 2 * HALO) * (sample_height + HALO) + (phase_width + 2 * HALO) * (phase_height + HALO))
    placed = cells + scan_growth + ties + port_buffers
    free = placed / UTILIZATION
    core_height = snap_up((blocked + free) / core_width, ROW_HEIGHT)

    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y

    # The outline at the declared RTL freeze is a goal of the limits. Logic
    # that synthesis kept since then (the per-track configuration copies)
    # raises the utilization instead of the die.
    goal = die_area_goal()
    if die_width * die_height > goal:
        core_height = math.floor((goal / die_width - 2 * MARGIN_Y) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT
        die_height = core_height + 2 * MARGIN_Y
        print(f"floorplan: die held to the goal of {goal:.0f} um2")
    utilization = placed / (core_width * core_height - blocked)

    print(f"floorplan: cells without buffers {cells:.0f} um2, ABC buffers {buffers:.0f} um2 (removed)")
    print(f"floorplan: scan twins add {scan_growth:.0f} um2, tie cells {ties:.0f} um2, port buffers {port_buffers:.0f} um2")
    print(f"floorplan: {placed:.0f} um2 of cells are placed")
    print(f"floorplan: macros and halos block {blocked:.0f} um2 of the core")
    print(f"floorplan: {placed:.0f} / {UTILIZATION} = {free:.0f} um2 free, core {core_width:.2f} x {core_height:.2f} um")
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, utilization {100 * utilization:.1f}%")

    with open(area_mk, "w") as out:
        out.write(f"# Written by floorplan.py size from {synth_odb}\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} "
                  f"{MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}\n")


def place_macro(block, inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(dbu(block, x), dbu(block, y))
    inst.setPlacementStatus("FIRM")
    halo = dbu(block, HALO)
    odb.dbBox_create(inst, halo, halo, halo, halo)

    # Keep-out over the macro and its halo, within the core
    box = inst.getBBox()
    core = block.getCoreArea()
    odb.dbBlockage_create(block,
                          max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                          min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
    print(f"floorplan: {inst.getName()} ({inst.getMaster().getName()}) at "
          f"{microns(block, box.xMin()):.2f} {microns(block, box.yMin()):.2f} {orient}")


def bus_key(bterm):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", bterm.getName())
    return match.group(1), int(match.group(2) or 0)


def place_pin(block, bterm, layer, x1, y1, x2, y2):
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, dbu(block, x1), dbu(block, y1), dbu(block, x2), dbu(block, y2))
    pin.setPlacementStatus("FIRM")


def place(floorplan_odb, macro_odb):
    db, block = load(floorplan_odb)
    tech = db.getTech()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_x0, core_y0 = microns(block, core.xMin()), microns(block, core.yMin())
    core_x1, core_y1 = microns(block, core.xMax()), microns(block, core.yMax())

    # SRAM rows
    # Buffer 0 of each kind goes in the north row at R0 and buffer 1 in the
    # south row at MX. Both rows then have their pins on the edge that faces
    # the track logic between them.
    srams = {SAMPLE_BUFFER: [], PHASE_BUFFER: []}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            srams[inst.getMaster().getName()].append(inst)
    for name, insts in srams.items():
        if len(insts) != 2:
            raise SystemExit(f"floorplan: expected two {name}, found {len(insts)}")
        insts.sort(key=lambda inst: inst.getName())

    gaps = []
    west_x = snap(core_x0 + GAP_CELLS + HALO, SITE_WIDTH)
    for row, (orient, top) in enumerate([("R0", True), ("MX", False)]):
        sample = srams[SAMPLE_BUFFER][row]
        phase = srams[PHASE_BUFFER][row]
        sample_height = microns(block, sample.getMaster().getHeight())
        phase_width = microns(block, phase.getMaster().getWidth())
        phase_height = microns(block, phase.getMaster().getHeight())
        east_x = snap_down(core_x1 - GAP_CELLS - HALO - phase_width, SITE_WIDTH)
        sample_y = snap_down(core_y1 - sample_height, TRACK_PITCH_Y) if top else core_y0
        phase_y = snap_down(core_y1 - phase_height, TRACK_PITCH_Y) if top else core_y0
        place_macro(block, sample, west_x, sample_y, orient)
        place_macro(block, phase, east_x, phase_y, orient)
        if top:
            sample_east = microns(block, sample.getBBox().xMax())
            gaps = [(core_x0, west_x), (sample_east, east_x), (microns(block, phase.getBBox().xMax()), core_x1)]
            band_top = min(microns(block, sample.getBBox().yMin()), microns(block, phase.getBBox().yMin()))
        else:
            band_bottom = max(microns(block, sample.getBBox().yMax()), microns(block, phase.getBBox().yMax()))

    # Pins
    bterms = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bterms.setdefault(bus_key(bterm)[0], []).append(bterm)
    placed = set()

    # North edge, in the gaps of the north row, on every second Metal4 track
    # where the group fits and on every track where it does not.
    layer = tech.findLayer(NORTH_LAYER)
    die_y1 = microns(block, die.yMax())
    for (gap_x0, gap_x1), names in zip(gaps, NORTH_GAPS):
        pins = []
        for name in names:
            if name not in bterms:
                raise SystemExit(f"floorplan: no port {name}")
            pins += sorted(bterms[name], key=lambda bterm: bus_key(bterm)[1])
        pitch = 2 * SITE_WIDTH if len(pins) * 2 * SITE_WIDTH < gap_x1 - gap_x0 - 4 else SITE_WIDTH
        span = (len(pins) - 1) * pitch
        if span > gap_x1 - gap_x0 - 2:
            raise SystemExit(f"floorplan: {len(pins)} pins do not fit the {gap_x1 - gap_x0:.1f} um gap")
        x = snap((gap_x0 + gap_x1 - span) / 2, SITE_WIDTH)
        for bterm in pins:
            place_pin(block, bterm, layer, x - PIN_WIDTH / 2, die_y1 - PIN_DEPTH, x + PIN_WIDTH / 2, die_y1)
            placed.add(bterm.getName())
            x += pitch
        print(f"floorplan: {len(pins)} pins at {pitch:.2f} um in the gap {gap_x0:.1f} to {gap_x1:.1f}")

    # West and east edges, centred on the band of track logic
    layer = tech.findLayer(SIDE_LAYER)
    pitch = 2 * TRACK_PITCH_Y
    die_x0, die_x1 = microns(block, die.xMin()), microns(block, die.xMax())
    for pin_list, edge_x0, edge_x1 in [(WEST_PINS, die_x0, die_x0 + PIN_DEPTH), (EAST_PINS, die_x1 - PIN_DEPTH, die_x1)]:
        by_name = {bterm.getName(): bterm for name, _ in pin_list for bterm in bterms.get(name, [])}
        order = [by_name[f"{name}[{bit}]"] for name, bits in pin_list for bit in bits]
        y = snap((band_top + band_bottom - (len(order) - 1) * pitch) / 2, TRACK_PITCH_Y)
        for bterm in order:
            place_pin(block, bterm, layer, edge_x0, y - PIN_WIDTH / 2, edge_x1, y + PIN_WIDTH / 2)
            placed.add(bterm.getName())
            y += pitch

    missing = [bterm.getName() for names in bterms.values() for bterm in names if bterm.getName() not in placed]
    if missing:
        raise SystemExit(f"floorplan: ports without a place: {' '.join(missing)}")

    odb.write_db(db, macro_odb)


if __name__ == "__main__":
    step, source, target = sys.argv[1:4]
    if step == "size":
        size(source, target)
    elif step == "place":
        place(source, target)
    else:
        raise SystemExit(f"floorplan: unknown step {step}")
