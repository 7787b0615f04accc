import argparse
import os
import re
import sys
from pathlib import Path

# The odb module lives inside OpenROAD, so a plain Python restarts the script there.
try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_IN_OPENROAD"):
        print("FAIL  cannot read: no odb module inside openroad")
        sys.exit(2)
    os.environ["CHECK_FLOORPLAN_IN_OPENROAD"] = "1"
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", *sys.argv])

UTILIZATION = (0.45, 0.47)
DIE = (2957.34, 1972.00)          # the outline fixed at RTL freeze, um
MACRO_INSET = 40.0
GCELL = 6.9
TOP_EDGE_OFFSET = 0.8
MACRO_GAP = 60.0
HALO = 10.0
BUS_COLUMN = 250.0
SITE_WIDTH = 0.46
NORTH_ROW = ["u_hist0", "u_hist1", "u_hist2", "u_derand"]
SOUTH_ROW = ["u_hist3", "u_hist4", "u_rocopy", "u_outfifo"]
EPSILON = 0.01


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail=""):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {what}" + (f"  ({detail})" if detail else ""))

    def note(self, text):
        print(f"NOTE  {text}")


def read_settings(path):
    if not path.is_file():
        raise Unreadable(f"no settings file {path}")
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    if not path.is_file():
        raise Unreadable(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Unreadable(f"{path} holds no block")
    return db.getChip().getBlock()


def microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON and
            first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def unit_of(name):
    return re.split(r"[./]", name)[0]


def is_scan_flop(master):
    return re.search(r"__s(e)?df", master.getName()) is not None


def is_plain_flop(master):
    return re.search(r"__(e)?df", master.getName()) is not None


def macros_of(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            found[unit_of(inst.getName())] = inst
    return found


def check_utilization(report, block):
    scale = block.getDbUnitsPerMicron()
    core = microns(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / scale**2
               for inst in block.getInsts())
    utilization = area / core_area
    report.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 "utilization at the floorplan is 46% +-1", f"{100 * utilization:.2f}%")


def check_outline(report, block):
    die = microns(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(die[0]) <= EPSILON and abs(die[1]) <= EPSILON and
                 abs(width - DIE[0]) <= EPSILON and abs(height - DIE[1]) <= EPSILON,
                 "outline is the fixed 2957.34 x 1972.00 um die", f"{width:.2f} x {height:.2f} um")


def check_macros(report, block, settings):
    core = microns(block, block.getCoreArea())
    macros = macros_of(block)
    missing = [unit for unit in NORTH_ROW + SOUTH_ROW if unit not in macros]
    report.check(not missing and len(macros) == 8, "eight macros under the planned instances",
                 f"missing {missing}" if missing else f"{len(macros)} found")
    if missing:
        return

    halo_setting = settings.get("MACRO_PLACE_HALO", "").split()
    report.check(halo_setting == ["10", "10"], "flow halo setting is 10 um", " ".join(halo_setting))

    boxes = {unit: microns(block, macros[unit].getBBox()) for unit in macros}
    for row, orient, edge in ((NORTH_ROW, "R0", "north"), (SOUTH_ROW, "MX", "south")):
        for unit in row:
            inst, box = macros[unit], boxes[unit]
            report.check(inst.getOrient() == orient, f"{unit} is {orient}", inst.getOrient())
            report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                         f"{unit} is fixed", inst.getPlacementStatus())
            inset = core[3] - box[3] if edge == "north" else box[1] - core[1]
            report.check(MACRO_INSET - EPSILON <= inset <= MACRO_INSET + GCELL + EPSILON,
                         f"{unit} is 40 um inside the {edge} core edge", f"{inset:.3f} um")
            phase = (box[3] - TOP_EDGE_OFFSET) % GCELL
            report.check(min(phase, GCELL - phase) <= EPSILON,
                         f"{unit} top edge is 0.8 um above a 6.9 um grid line", f"top {box[3]:.3f} um")
            halo = inst.getHalo()
            if halo is None:
                report.check(False, f"{unit} has a 10 um halo", "no halo")
            else:
                sides = [value / block.getDbUnitsPerMicron() for value in
                         (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
                report.check(all(abs(side - HALO) <= EPSILON for side in sides),
                             f"{unit} has a 10 um halo", " ".join(f"{side:g}" for side in sides))

        west = boxes[row[0]][0] - core[0]
        report.check(MACRO_INSET - EPSILON <= west <= MACRO_INSET + SITE_WIDTH + EPSILON,
                     f"{edge} row starts 40 um inside the west core edge", f"{west:.3f} um")
        for left, right in zip(row, row[1:]):
            gap = boxes[right][0] - boxes[left][2]
            report.check(abs(gap - MACRO_GAP) <= EPSILON, f"{left} to {right} is 60 um", f"{gap:.3f} um")

    report.check(abs(boxes[NORTH_ROW[0]][0] - boxes[SOUTH_ROW[0]][0]) <= EPSILON,
                 "north and south rows are west-aligned")
    column = core[2] - BUS_COLUMN
    east = max(box[2] for box in boxes.values())
    report.check(east <= column + EPSILON, "bus column inside the east edge is macro-free",
                 f"macros end at {east:.2f}, column starts at {column:.2f}")

    # Keep-outs: no row under a halo, soft blockages over every gap
    keepouts = [grow(box, HALO) for box in boxes.values()]
    rows_inside = [row.getName() for row in block.getRows()
                   if any(overlaps(microns(block, row.getBBox()), keepout) for keepout in keepouts)]
    report.check(not rows_inside, "no placement row inside a macro halo",
                 f"{len(rows_inside)} rows, first {rows_inside[:1]}")
    soft = [microns(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for row in (NORTH_ROW, SOUTH_ROW):
        for left, right in zip(row, row[1:]):
            low = max(boxes[left][1], boxes[right][1])
            high = min(boxes[left][3], boxes[right][3])
            covered = any(blockage[0] <= boxes[left][2] + EPSILON and blockage[2] >= boxes[right][0] - EPSILON
                          and blockage[1] <= low + EPSILON and blockage[3] >= high - EPSILON
                          for blockage in soft)
            report.check(covered, f"soft blockage between {left} and {right}")


def check_cells(report, block, legalized):
    keepouts = [grow(microns(block, inst.getBBox()), HALO)
                for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    inside = []
    unplaced = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = microns(block, inst.getBBox())
        if any(overlaps(box, keepout) for keepout in keepouts):
            inside.append(inst.getName())
    report.check(unplaced == 0, "every standard cell is placed", f"{unplaced} unplaced")
    if legalized:
        report.check(not inside, "no standard cell inside a macro halo",
                     f"{len(inside)} cells, first {inside[:3]}")
    else:
        report.note(f"global placement is not legalized, {len(inside)} cells overlap a macro halo")


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box))
    return shapes


def check_pins(report, block):
    die = microns(block, block.getDieArea())
    core = microns(block, block.getCoreArea())
    side_of = {}
    layer_of = {}
    centre_of = {}
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pin_shapes(bterm)
        if not shapes or bterm.getFirstPinPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        layer, box = shapes[0]
        box = microns(block, box)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if abs(box[0] - die[0]) <= EPSILON:
            side = "west"
        elif abs(box[2] - die[2]) <= EPSILON:
            side = "east"
        elif abs(box[3] - die[3]) <= EPSILON:
            side = "north"
        elif abs(box[1] - die[1]) <= EPSILON:
            side = "south"
        else:
            side = "inside"
        side_of[name], layer_of[name], centre_of[name] = side, layer, centre
    report.check(not unplaced, "every signal pin is placed", f"{len(unplaced)} unplaced, first {unplaced[:3]}")

    def expected(name):
        if name.startswith("rx_"):
            return "west"
        if name.startswith("tp_in"):
            return "north"
        if name.startswith("tp_out"):
            return "south"
        return "east"

    wrong = [f"{name} on {side}" for name, side in side_of.items() if side != expected(name)]
    report.check(not wrong, "pin sides: rx_* west, tp_in north, tp_out south, the rest east",
                 f"{len(wrong)} wrong, first {wrong[:3]}")

    on_met5 = [name for name, layer in layer_of.items() if layer == "met5"]
    report.check(not on_met5, "no signal pin on met5", f"{on_met5[:3]}")

    bus = sorted(name for name in side_of if name.startswith("tp_in["))
    misaligned, outside, layers = [], [], []
    for name in bus:
        partner = name.replace("tp_in", "tp_out")
        if partner not in centre_of:
            misaligned.append(partner)
            continue
        if abs(centre_of[name][0] - centre_of[partner][0]) > EPSILON or layer_of[name] != layer_of[partner]:
            misaligned.append(name)
        if not core[2] - BUS_COLUMN - EPSILON <= centre_of[name][0] <= core[2] + EPSILON:
            outside.append(name)
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        if layer_of[name] != ("met2" if bit % 2 == 0 else "met4"):
            layers.append(name)
    report.check(len(bus) == 192, "192 tp_in pins", f"{len(bus)}")
    report.check(not misaligned, "tp_out[i] at the x and layer of tp_in[i]", f"{misaligned[:3]}")
    report.check(not outside, "bus pins in the 250 um column inside the east edge", f"{outside[:3]}")
    report.check(not layers, "bus pins alternate met2 and met4", f"{layers[:3]}")

    if "core_clk" in centre_of:
        middle = (die[1] + die[3]) / 2
        offset = centre_of["core_clk"][1] - middle
        report.check(abs(offset) <= 1.0, "core_clk at the middle of the east edge", f"{offset:+.3f} um")
    else:
        report.check(False, "core_clk at the middle of the east edge", "no core_clk pin")


def next_flop(block, net, flops):
    # Follow buffers, delay cells (the timing repair adds clkdlybuf and
    # dlymetal cells) and lockup latches to the next scan input.
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in flops:
                if iterm.getMTerm().getName() == "SCD":
                    return inst
                continue
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            if len(outputs) == 1 and re.search(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|dlxtn|dlxbn)", inst.getMaster().getName()):
                pending.append(outputs[0].getNet())
    return None


def check_scan(report, block):
    flops = {inst.getName(): inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())}
    plain = [inst.getName() for inst in block.getInsts() if is_plain_flop(inst.getMaster())]
    report.check(len(flops) > 0 and not plain, "every flop is a scan flop",
                 f"{len(flops)} scan, {len(plain)} plain")

    def scan_pin(inst, name):
        iterm = inst.findITerm(name)
        return iterm.getNet() if iterm is not None else None

    stitched = [name for name, inst in flops.items() if scan_pin(inst, "SCD") is not None]
    if not stitched:
        report.note("scan chains are not stitched yet, so chains are not checked")
        return
    report.check(len(stitched) == len(flops), "every scan flop is in a chain",
                 f"{len(flops) - len(stitched)} open")

    visited = set()
    lengths = []
    for index in range(8):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            continue
        flop = next_flop(block, port.getNet(), flops)
        length = 0
        while flop is not None and flop.getName() not in visited:
            visited.add(flop.getName())
            length += 1
            output = flop.findITerm("Q") or flop.findITerm("Q_N")
            flop = next_flop(block, output.getNet(), flops) if output is not None else None
        lengths.append(length)
    report.check(len(visited) == len(flops), "chains from scan_in reach every scan flop",
                 f"lengths {lengths}, {len(flops) - len(visited)} unreached")


def check_settings(report, settings, block):
    layer = settings.get("MAX_ROUTING_LAYER")
    report.check(layer == "met4", "MAX_ROUTING_LAYER is met4", f"{layer}")
    # Signal wires above met4 are sign-off's to judge (routing.top_layer in
    # the limits), so this script does not look at routed wires.
    supply_on_met5 = any(
        box.getTechLayer() is not None and box.getTechLayer().getName() == "met5"
        for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires() for box in swire.getWires())
    report.check(supply_on_met5, "met5 carries the supply straps")


def latest(results, names):
    for name in names:
        if (results / name).is_file():
            return results / name
    raise Unreadable(f"none of {', '.join(names)} in {results}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold the placed onyx_clu and its flow settings to the floorplan and scan targets. "
                    "Exit status 1 when a check fails, 2 when an input cannot be read.")
    parser.add_argument("--odb", type=Path, help="placed database (default: the latest in --results)")
    parser.add_argument("--floorplan", type=Path, help="database for the utilization check "
                        "(default: 2_1_floorplan.odb beside the placed one)")
    parser.add_argument("--results", type=Path, default=Path("build/flow/results/sky130hd/onyx_clu/base"))
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.config)
        placed_path = args.odb or latest(args.results, ["3_5_place_dp.odb", "3_3_place_gp.odb"])
        floorplan_path = args.floorplan or placed_path.parent / "2_1_floorplan.odb"
        placed = read_block(placed_path)
        floorplan = read_block(floorplan_path)
        print(f"checking {placed_path} and {floorplan_path}")
        check_utilization(report, floorplan)
        check_outline(report, placed)
        check_macros(report, placed, settings)
        check_cells(report, placed, legalized="place_gp" not in placed_path.name)
        check_pins(report, placed)
        check_scan(report, placed)
        check_settings(report, settings, placed)
    except Unreadable as problem:
        print(f"FAIL  cannot read: {problem}")
        sys.exit(2)
    print(f"{report.failures} checks failed" if report.failures else "all checks passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
