import math
import re
import sys
from pathlib import Path

import odb

# The outline was fixed at RTL freeze (a 3:2 die at 46% utilization of the
# frozen netlist with scan flops and the eight SRAMs) and stays whatever the
# netlist; scripts/check_floorplan.py judges the utilization that results.
DIE_WIDTH = 2957.34
DIE_HEIGHT = 1972.00
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CORE_MARGIN_X = 22 * SITE_WIDTH  # die edge to core, whole sites
CORE_MARGIN_Y = 4 * ROW_HEIGHT
MACRO_INSET = 40.0               # macro rows from the core edges
MACRO_GAP = 60.0
GCELL = 6.9                      # global-route cell of 15 met2 pitches
TOP_EDGE_OFFSET = 0.8            # macro top edge above a gcell line
BUS_COLUMN = 250.0
BUS_MARGIN = 5.0

NORTH_ROW = ["u_hist0", "u_hist1", "u_hist2", "u_derand"]
SOUTH_ROW = ["u_hist3", "u_hist4", "u_rocopy", "u_outfifo"]

# Routing tracks (offset, pitch) from the platform's make_tracks.tcl
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68), "met4": (0.46, 0.92)}
WIDTH = {"met2": 0.14, "met3": 0.30, "met4": 0.30}
PIN_DEPTH = 1.0


def snap_down(value, step, offset=0.0):
    return offset + math.floor((value - offset) / step + 1e-9) * step


def snap_up(value, step, offset=0.0):
    return offset + math.ceil((value - offset) / step - 1e-9) * step


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def um(value):
    return f"{value:.3f}"


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None:
        sys.exit(f"floorplan.py: cannot read {path}")
    return db, db.getChip().getBlock()


def scan_twin(db, master):
    # scan_replace gives an enable flop the sedfxbp twin, which has Q_N too.
    name = master.getName()
    twin_name = re.sub(r"__df", "__sdf", name, count=1)
    twin_name = re.sub(r"__edfxtp", "__sedfxbp", twin_name, count=1)
    if twin_name == name:
        return master
    twin = db.findMaster(twin_name)
    if twin is None:
        sys.exit(f"floorplan.py: {name} has no scan twin {twin_name}")
    return twin


def areas(db, block):
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            macros[inst.getName()] = master
            continue
        if master.isSequential() and re.search(r"__e?df", master.getName()):
            master = scan_twin(db, master)
        cells += master.getWidth() * master.getHeight() / dbu**2
    macro_area = sum(m.getWidth() * m.getHeight() / dbu**2 for m in macros.values())
    return cells, macro_area, macros


def outline():
    # Core inside whole-site margins of the fixed die, whole sites and rows.
    core_width = math.floor((DIE_WIDTH - 2 * CORE_MARGIN_X) / SITE_WIDTH + 1e-6) * SITE_WIDTH
    core_height = math.floor((DIE_HEIGHT - 2 * CORE_MARGIN_Y) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT
    core = (CORE_MARGIN_X, CORE_MARGIN_Y, CORE_MARGIN_X + core_width, CORE_MARGIN_Y + core_height)
    die = (0.0, 0.0, DIE_WIDTH, DIE_HEIGHT)
    return die, core


def macro_rows(macros, dbu, core):
    by_unit = {}
    for name, master in macros.items():
        by_unit[re.split(r"[./]", name)[0]] = (name, master)
    missing = [unit for unit in NORTH_ROW + SOUTH_ROW if unit not in by_unit]
    if missing:
        sys.exit(f"floorplan.py: no macro under {', '.join(missing)}")

    placements = []
    for row, orient in ((NORTH_ROW, "R0"), (SOUTH_ROW, "MX")):
        x = snap_up(core[0] + MACRO_INSET, SITE_WIDTH)
        for unit in row:
            name, master = by_unit[unit]
            width = master.getWidth() / dbu
            height = master.getHeight() / dbu
            if orient == "R0":
                top = snap_down(core[3] - MACRO_INSET - TOP_EDGE_OFFSET, GCELL) + TOP_EDGE_OFFSET
            else:
                top = snap_up(core[1] + MACRO_INSET + height - TOP_EDGE_OFFSET, GCELL) + TOP_EDGE_OFFSET
            placements.append((name, x, round(top - height, 3), orient, width, height))
            x = round(x + width + MACRO_GAP, 3)
    return placements


def spread(count, low, high, layer):
    pitch = (high - low) / (count + 1)
    return [on_track(low + pitch * (index + 1), layer) for index in range(count)]


def pins(block, die, core, placements):
    ports = sorted((bterm.getName() for bterm in block.getBTerms()), key=bit_order)
    groups = {"west": [], "north": [], "south": [], "east": []}
    for name in ports:
        if name.startswith("rx_"):
            groups["west"].append(name)
        elif name.startswith("tp_in"):
            groups["north"].append(name)
        elif name.startswith("tp_out"):
            groups["south"].append(name)
        else:
            groups["east"].append(name)

    # Logic band between the macro rows, less their halos
    band_low = max(y + h for _, _, y, o, _, h in placements if o == "MX") + 10.0
    band_high = min(y for _, _, y, o, _, _ in placements if o == "R0") - 10.0
    result = []

    # West: links 0 to 2 above the link clock and reset, links 3 and 4 below
    west = groups["west"]
    links = [[n for n in west if n in (f"rx_valid[{k}]",) or
              (n.startswith("rx_data[") and bit_order(n)[1] // 64 == k)] for k in range(5)]
    order = links[0] + links[1] + links[2] + ["rx_clk", "rx_rst_n"] + links[3] + links[4]
    if sorted(order) != sorted(west):
        sys.exit("floorplan.py: unexpected rx_* ports")
    for name, y in zip(order, reversed(spread(len(order), band_low, band_high, "met3"))):
        result.append((name, "met3", die[0], y))

    # North and south: the bus column inside the east edge, bit i at one x
    column_low = core[2] - BUS_COLUMN + BUS_MARGIN
    column_high = core[2] - BUS_MARGIN
    width = len(groups["north"])
    if width != len(groups["south"]):
        sys.exit("floorplan.py: tp_in and tp_out differ in width")
    pitch = (column_high - column_low) / width
    for index in range(width):
        layer = "met2" if index % 2 == 0 else "met4"
        x = on_track(column_low + pitch * (index + 0.5), layer)
        result.append((f"tp_in[{index}]", layer, x, die[3]))
        result.append((f"tp_out[{index}]", layer, x, die[1]))

    # East: core_clk at the middle, the other ports around it in groups
    east = groups["east"]
    above = [n for n in east if n.startswith(("cfg_", "l0_"))] + ["core_rst_n"]
    clocks = ["scan_clk", "ro_clk", "ro_rst_n"]
    below = clocks + [n for n in east if n.startswith(("ro_", "scan_")) and n not in clocks]
    if sorted(above + ["core_clk"] + below) != sorted(east):
        sys.exit("floorplan.py: unexpected east ports")
    middle = on_track((die[1] + die[3]) / 2, "met3")
    pitch = 4 * TRACKS["met3"][1]
    result.append(("core_clk", "met3", die[2], middle))
    for index, name in enumerate(reversed(above)):
        result.append((name, "met3", die[2], middle + pitch * (index + 1)))
    for index, name in enumerate(below):
        result.append((name, "met3", die[2], middle - pitch * (index + 1)))
    return result


def write_outputs(work, die, core, placements, pin_list, summary):
    work.mkdir(parents=True, exist_ok=True)
    stamp = "# Generated by flow/floorplan.py: the fixed outline, and macro rows and pins from the synthesized netlist.\n"
    (work / "floorplan.mk").write_text(
        stamp
        + f"# {summary}\n"
        + f"export DIE_AREA = {' '.join(um(v) for v in die)}\n"
        + f"export CORE_AREA = {' '.join(um(v) for v in core)}\n")

    lines = [stamp]
    for name, x, y, orient, _, _ in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{um(x)} {um(y)}}} "
                     f"-orientation {orient} -exact\n")
    (work / "macros.tcl").write_text("".join(lines))

    lines = [stamp]
    for name, layer, x, y in pin_list:
        if layer == "met3":
            size = (PIN_DEPTH, WIDTH[layer])
        else:
            size = (WIDTH[layer], PIN_DEPTH)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{um(x)} {um(y)}}} "
                     f"-pin_size {{{um(size[0])} {um(size[1])}}} -force_to_die_boundary\n")
    (work / "pins.tcl").write_text("".join(lines))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit flow/floorplan.py RESULTS/1_synth.odb WORK")
    odb_path, work = Path(sys.argv[1]), Path(sys.argv[2])
    db, block = load_block(odb_path)
    cells, macro_area, macros = areas(db, block)
    die, core = outline()
    placements = macro_rows(macros, block.getDbUnitsPerMicron(), core)
    for name, x, _, _, width, _ in placements:
        if x + width > core[2] - BUS_COLUMN:
            sys.exit(f"floorplan.py: {name} reaches into the bus column")
    pin_list = pins(block, die, core, placements)
    util = (cells + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))
    summary = (f"cells with scan flops {cells:.0f} um2, macros {macro_area:.0f} um2, "
               f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {util:.3f}")
    write_outputs(work, die, core, placements, pin_list, summary)
    print(f"floorplan.py: die {die[2]:.2f} x {die[3]:.2f} um, {summary}")


if __name__ == "__main__":
    main()
