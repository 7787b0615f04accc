"""Read the hand-off views of onyx_clu back and hold the timing models
against the block's own timing.

OpenROAD reads the LEF and both netlists, KLayout the GDS, and OpenSTA the
Liberty models, the three SPEF files and both SDC files. Each check prints
'PASS  key: ...' or 'FAIL  key: ...', and report.txt in the views folder
keeps the lot. Exit status 0 when every check passes, 1 when one fails, 2
when one cannot run.
"""
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "onyx_clu"
CLOCKS = {"core_clk", "rx_clk", "ro_clk"}
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
SESSION_TIMEOUT = 3 * 3600

# The extraction of each corner. Models are written at ss and ff only.
CORNERS = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
MODEL_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]

# Ports whose paths are timed both in the model and in the block, with
# the clock of their budget (Onyx-CLU interface, Ports).
COMPARED_INPUTS = [("tp_in[0]", "core_clk"), ("tp_in[191]", "core_clk"), ("l0_accept", "core_clk"),
                   ("cfg_wdata[0]", "core_clk"), ("rx_data[0]", "rx_clk"), ("rx_valid[4]", "rx_clk"),
                   ("ro_ready", "ro_clk")]
COMPARED_OUTPUTS = [("tp_out[0]", "core_clk"), ("tp_out[191]", "core_clk"), ("l0_busy", "core_clk"),
                    ("cfg_rdata[0]", "core_clk"), ("ro_data[0]", "ro_clk"), ("ro_valid", "ro_clk")]
OUTPUT_LOAD = 0.020

# A model's slack may differ from the block's by 20 ps. Both sides are timed
# by OpenSTA on the same netlist and extraction, so what is left is the
# model's own approximation: its clock-to-output arcs are tables in load,
# interpolated at 20 fF, and its checks keep the worst endpoint of a port.
# On run r08's routed database that left at most 3 ps. Models written with
# a known fault were off by more than 20 ps on every port the fault
# touches. The clock port's driving cell counted in gave 50 to 240 ps at ss,
# the output load counted in 28 to 98 ps at ff, and another corner's delays
# up to 4.4 ns.
TOLERANCE_NS = 0.020

EDGE_TOLERANCE = 0.005

MEASURE_PROCS = r"""
proc measure {port kind} {
  foreach min_max {max min} {
    if {$kind eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $min_max -group_path_count 100]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $min_max -group_path_count 100]
    }
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      set worst none
    }
    puts "PATH $port $min_max $worst"
  }
}
"""

DATABASE_SESSION = r"""
read_db {odb}
set block [ord::get_db_block]
set micron [expr {{double([$block getDbUnitsPerMicron])}}]
proc box {{rect}} {{
  global micron
  return "[expr {{[$rect xMin] / $micron}}] [expr {{[$rect yMin] / $micron}}] [expr {{[$rect xMax] / $micron}}] [expr {{[$rect yMax] / $micron}}]"
}}
puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"
foreach bterm [$block getBTerms] {{
  puts "PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}}
set logical 0
set total 0
foreach inst [$block getInsts] {{
  incr total
  foreach mterm [[$inst getMaster] getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
      incr logical
      break
    }}
  }}
}}
puts "INSTANCES $total $logical"
puts DONE
"""

LEF_SESSION = r"""
read_lef {tech_lef}
read_lef {lef}
set micron [expr {{double([[[ord::get_db] getTech] getDbUnitsPerMicron])}}]
set master NULL
foreach lib [[ord::get_db] getLibs] {{
  if {{[$lib findMaster {design}] ne "NULL"}} {{
    set master [$lib findMaster {design}]
  }}
}}
if {{$master eq "NULL"}} {{
  puts "ERROR no macro {design}"
  exit 1
}}
proc box {{shape}} {{
  global micron
  set layer [$shape getTechLayer]
  set name [expr {{$layer eq "NULL" ? "via" : [$layer getName]}}]
  return "$name [expr {{[$shape xMin] / $micron}}] [expr {{[$shape yMin] / $micron}}] [expr {{[$shape xMax] / $micron}}] [expr {{[$shape yMax] / $micron}}]"
}}
puts "MACRO [$master getName] [$master getType] [expr {{[$master getWidth] / $micron}}] [expr {{[$master getHeight] / $micron}}]"
foreach mterm [$master getMTerms] {{
  puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {{
    foreach shape [$mpin getGeometry] {{
      puts "SHAPE [$mterm getName] [box $shape]"
    }}
  }}
}}
foreach shape [$master getObstructions] {{
  puts "OBS [box $shape]"
}}
puts DONE
"""

NETLIST_SESSION = r"""
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
read_verilog {netlist}
link_design {design}
set block [ord::get_db_block]
puts "INSTANCES [llength [$block getInsts]]"
foreach bterm [$block getBTerms] {{
  puts "PORT [$bterm getName] [$bterm getIoType]"
}}
puts DONE
"""

# A driver that the SPEF leaves unannotated counts only when its net has a
# load. Unused outputs (Q_N, spare SRAM read data) carry no wire.
BLOCK_SESSION = r"""
source {strict_sdc}
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {design}
read_spef {spef}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set loaded 0
set first ""
foreach line [split $listing "\n"] {{
  set name [string trim $line]
  if {{$name eq "" || [string match "Found *" $name]}} continue
  set pin [get_pins -quiet $name]
  if {{$pin ne ""}} {{
    set net [get_nets -quiet -of_objects $pin]
  }} elseif {{[get_ports -quiet $name] ne ""}} {{
    set net [get_nets -quiet $name]
  }} else {{
    puts "ERROR unannotated driver $name not found"
    exit 1
  }}
  if {{$net eq "" || $net eq "NULL"}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {{[llength $loads] + [llength $ports]}} {{
    incr loaded
    if {{$first eq ""}} {{
      set first $name
    }}
  }}
}}
puts "UNANNOTATED $loaded $first"
read_sdc {sdc}
foreach clock [all_clocks] {{
  puts "CLOCK [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]"
}}
foreach min_max {{max min}} {{
  set ends [find_timing_paths -path_delay $min_max]
  puts "WORST $min_max [expr {{[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}}]"
}}
{measure}
puts DONE
"""

# With ideal clocks OpenSTA takes the model's insertion delay off the clock
# pin's arrival, as for ideal sinks, so the model is timed with propagated
# clocks as the block is.
MODEL_SESSION = r"""
read_liberty {model}
read_verilog {wrapper}
link_design {design}_top
read_sdc {sdc}
set_propagated_clock [all_clocks]
{measure}
puts DONE
"""


class Unreadable(Exception):
    """A session that could not start or ran out of time."""


class ViewError(Exception):
    """A view that its tool failed to read."""


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0
        self.unrun = 0

    def check(self, passed, key, what, detail=""):
        if not passed:
            self.failures += 1
        self.add(f"{'PASS' if passed else 'FAIL'}  {key}: {what}" + (f"  ({detail})" if detail else ""))

    def cannot_run(self, key, why):
        self.unrun += 1
        self.add(f"FAIL  {key}: cannot run: {why}")

    def add(self, line=""):
        self.lines.append(line)
        print(line, flush=True)


def session(name, command, script, work):
    """Run one tool session on a script; its lines, or ViewError on a read failure."""
    path = work / f"{name}.tcl"
    path.write_text(script)
    try:
        run = subprocess.run(command + [str(path)], capture_output=True, text=True,
                             timeout=SESSION_TIMEOUT, cwd=ROOT)
    except OSError as error:
        raise Unreadable(f"cannot start {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{name} took more than {SESSION_TIMEOUT} s")
    output = run.stdout + run.stderr
    (work / f"{name}.log").write_text(output)
    lines = output.splitlines()
    if run.returncode != 0 or "DONE" not in lines:
        tail = [line for line in lines if line.strip()][-3:]
        raise ViewError(f"{name} stopped (exit {run.returncode}): " + " | ".join(tail))
    return lines


def fields(lines, tag):
    return [line.split()[1:] for line in lines if line.split()[:1] == [tag]]


def tcl_list(paths):
    return " ".join(str(path) for path in paths)


def sdc_commands(path):
    """The commands of a written SDC, continuation lines joined."""
    commands, pending = [], ""
    for line in Path(path).read_text().splitlines():
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        command = (pending + line).strip()
        pending = ""
        if command and not command.startswith("#"):
            commands.append(command)
    return commands


def bus_ports(ports):
    """{base: (direction, width or None)} from bit-level port names."""
    found = {}
    for name, direction in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        _, width = found.get(base, (direction, None))
        found[base] = (direction, None if bit is None else max(width or 0, bit + 1))
    return found


def wrapper_netlist(ports):
    declared = bus_ports(ports)
    lines = [f"module {DESIGN}_top ({', '.join(declared)});"]
    for base, (direction, width) in declared.items():
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{base};")
    connections = ", ".join(f".{base}({base})" for base in declared)
    lines.append(f"  {DESIGN} block ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def zero_budgets():
    lines = []
    for port, clock in COMPARED_INPUTS:
        lines.append(f"set_input_delay 0 -clock [get_clocks {clock}] [get_ports {{{port}}}]")
    for port, clock in COMPARED_OUTPUTS:
        lines.append(f"set_output_delay 0 -clock [get_clocks {clock}] [get_ports {{{port}}}]")
    return lines


def block_constraints(commands):
    """The func view without port budgets, OCV derates or a driving cell on
    the clock ports, as the models are written, with zero budgets on the
    compared ports."""
    kept = []
    for command in commands:
        name = command.split()[0]
        if name in ("set_input_delay", "set_output_delay", "set_timing_derate"):
            continue
        if name == "set_driving_cell" and re.search(r"\[get_ports \{(%s)\}\]$" % "|".join(CLOCKS), command):
            continue
        kept.append(command)
    return "\n".join(kept + zero_budgets()) + "\n"


def model_constraints(commands):
    kept = [command for command in commands if command.split()[0] in ("create_clock", "set_clock_uncertainty")]
    loads = [f"set_load {OUTPUT_LOAD} [get_ports {{{port}}}]" for port, _ in COMPARED_OUTPUTS]
    return "\n".join(kept + loads + zero_budgets()) + "\n"


def liberty_arcs(path):
    """(pin, related pin, timing type, {table: (index, values)}) for every
    timing group, and {pin: capacitance} with the clock pins, as OpenSTA
    writes a model."""
    arcs, capacitance, clocks = [], {}, set()
    pin = related = kind = table = None
    tables, index = {}, []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text.split("(", 1)[-1])]
        match = re.match(r'pin\("([^"]+)"\)', text)
        if match or text.startswith("timing()"):
            if kind:
                arcs.append((pin, related, kind, tables))
            kind = None
            if match:
                pin = match.group(1)
            else:
                related, kind, tables = None, "combinational", {}
        elif text.startswith("clock : true"):
            clocks.add(pin)
        elif text.startswith("capacitance :") and kind is None:
            capacitance[pin] = float(text.split(":")[1].strip(" ;"))
        elif text.startswith("related_pin"):
            related = text.split('"')[1]
        elif text.startswith("timing_type"):
            kind = text.split(":")[1].strip(" ;")
        elif re.match(r"\w+\((scalar|\w+)\) \{", text) and kind:
            table, index = text.split("(")[0], []
        elif text.startswith("index_1(") and kind:
            index = numbers
        elif text.startswith("values(") and kind and table:
            tables[table] = (index, numbers)
    if kind:
        arcs.append((pin, related, kind, tables))
    return arcs, capacitance, clocks


def at_load(table, load):
    """A one-axis table interpolated (or extrapolated) linearly at load."""
    index, values = table
    if len(values) == 1:
        return values[0]
    for step in range(1, len(index)):
        if load <= index[step] or step == len(index) - 1:
            low, high = index[step - 1], index[step]
            return values[step - 1] + (values[step] - values[step - 1]) * (load - low) / (high - low)


def latency_lines(lines):
    """{clock: (min, max)} of rising latency from report_clock_latency lines."""
    found, clock, rising = {}, None, False
    for line in lines:
        match = re.match(r"Clock (\S+)", line)
        if match:
            clock, rising = match.group(1), False
        elif line.strip() == "rise -> rise":
            rising = True
        elif line.strip() == "fall -> fall":
            rising = False
        elif rising and clock and line.split()[-1:] == ["latency"] and len(line.split()) == 3:
            low, high, _ = line.split()
            found[clock] = (float(low), float(high))
    return found


def check_lef(report, lef_lines, database, netlist_ports):
    macro = fields(lef_lines, "MACRO")[0]
    width, height = float(macro[2]), float(macro[3])
    die = database["die"]
    report.check(macro[1] == "BLOCK" and abs(width - die[2]) < EDGE_TOLERANCE and abs(height - die[3]) < EDGE_TOLERANCE,
                 "lef_outline", f"macro {macro[0]} is a BLOCK of {width} x {height} um, the die of the database",
                 f"die {die[2]} x {die[3]} um")
    pins = {name: (io, sig) for name, io, sig in fields(lef_lines, "PIN")}
    shapes = {}
    for name, layer, *corners in fields(lef_lines, "SHAPE"):
        shapes.setdefault(name, []).append((layer, *map(float, corners)))
    signal = {name for name, (_, sig) in pins.items() if sig == "SIGNAL"}
    missing = sorted(set(netlist_ports) - signal)
    extra = sorted(signal - set(netlist_ports))
    report.check(not missing and not extra, "lef_pins", f"{len(signal)} signal pins, one for each port of the netlist",
                 f"missing {missing[:3]}, extra {extra[:3]}" if missing or extra else "")

    def edge(box):
        _, x0, y0, x1, y1 = box
        touching = []
        if x0 < EDGE_TOLERANCE:
            touching.append("west")
        if x1 > width - EDGE_TOLERANCE:
            touching.append("east")
        if y0 < EDGE_TOLERANCE:
            touching.append("south")
        if y1 > height - EDGE_TOLERANCE:
            touching.append("north")
        return touching

    # Bus bits alternate met2 (even) and met4 (odd), and tp_out[i] lies
    # exactly below tp_in[i], so that stacked copies abut bit for bit.
    misplaced = []
    for name in sorted(signal):
        bus = re.fullmatch(r"tp_(in|out)\[(\d+)\]", name)
        expected = ("west" if name.startswith("rx_") else "north" if name.startswith("tp_in[")
                    else "south" if name.startswith("tp_out[") else "east")
        layer = ("met2" if int(bus.group(2)) % 2 == 0 else "met4") if bus else "met3"
        layers = {box[0] for box in shapes.get(name, [])}
        edges = {side for box in shapes.get(name, []) for side in edge(box)}
        if edges != {expected} or layers != {layer}:
            misplaced.append(f"{name} on {sorted(edges) or 'no edge'} {sorted(layers)}, not {expected} {layer}")
        if bus and bus.group(1) == "out":
            above = shapes.get(f"tp_in[{bus.group(2)}]", [])
            centre = {round((box[1] + box[3]) / 2, 3) for box in shapes.get(name, [])}
            if centre != {round((box[1] + box[3]) / 2, 3) for box in above}:
                misplaced.append(f"{name} at x {sorted(centre)}, not below tp_in[{bus.group(2)}]")
    report.check(not misplaced, "lef_pin_edges",
                 "link pins west, tp_in north, tp_out south below tp_in bit for bit, the rest east; "
                 "bus bits on met2 (even) and met4 (odd), the rest on met3",
                 "; ".join(misplaced[:3]) + (f"; {len(misplaced)} in all" if misplaced else ""))

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        boxes = shapes.get(net, [])
        layers = {box[0] for box in boxes}
        io, sig = pins.get(net, ("none", "none"))
        spans = [box for box in boxes if box[1] < EDGE_TOLERANCE and box[3] > width - EDGE_TOLERANCE]
        report.check(sig == use and layers == {"met5"} and spans, "lef_supply",
                     f"{net} is a PIN with USE {use} on met5 straps that run from the west to the east edge",
                     f"USE {sig}, layers {sorted(layers)}, {len(spans)} straps across the block")

    core = database["core"]
    uncovered = []
    obstructions = fields(lef_lines, "OBS")
    for layer in ("met1", "met2", "met3", "met4"):
        boxes = [tuple(map(float, box[1:])) for box in obstructions if box[0] == layer]
        if not any(x0 <= core[0] and y0 <= core[1] and x1 >= core[2] and y1 >= core[3] for x0, y0, x1, y1 in boxes):
            uncovered.append(layer)
    report.check(not uncovered, "lef_obstructions", "met1 to met4 are obstructed over the whole core",
                 f"not on {', '.join(uncovered)}" if uncovered else "")


def check_gds(report, path, die):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise Unreadable(f"no klayout module: {error}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ViewError(f"KLayout cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    report.check(tops == [DESIGN], "gds_top", f"one top cell, {DESIGN}", f"top cells {tops[:4]}")
    if DESIGN not in tops:
        return
    top = layout.cell(DESIGN)
    bbox = top.dbbox()
    report.check(abs(bbox.left - die[0]) < EDGE_TOLERANCE and abs(bbox.bottom - die[1]) < EDGE_TOLERANCE
                 and abs(bbox.right - die[2]) < EDGE_TOLERANCE and abs(bbox.top - die[3]) < EDGE_TOLERANCE,
                 "gds_outline", "the layout fills the die of the database exactly",
                 f"{bbox.left:.3f} {bbox.bottom:.3f} {bbox.right:.3f} {bbox.top:.3f} um")
    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty())
    srams = sorted(cell.name for cell in used if cell.name in SRAMS)
    report.check(not empty and srams == SRAMS, "gds_merged",
                 f"every one of {len(used)} cells has its layout, both SRAM macros included",
                 f"SRAM cells {srams}; empty cells {empty[:4]}" if empty or srams != SRAMS else "")


def check_liberty_structure(report, corner, arcs, clocks, ports):
    pins = {pin for pin, *_ in arcs} | clocks
    timed_clocks = {pin for pin, related, kind, _ in arcs if kind in ("min_clock_tree_path", "max_clock_tree_path")}
    report.check(clocks == CLOCKS and timed_clocks == CLOCKS, "lib_clocks",
                 f"{corner}: clock pins core_clk, rx_clk and ro_clk, each with its insertion delay",
                 f"clock pins {sorted(clocks)}, with insertion {sorted(timed_clocks)}")
    combinational = [(related, pin) for pin, related, kind, _ in arcs if kind == "combinational"]
    report.check(not combinational, "lib_no_combinational", f"{corner}: no combinational arc from an input to an output",
                 f"{len(combinational)}, first {combinational[0]}" if combinational else "")
    missing = []
    for bit in range(192):
        checks = {kind for pin, related, kind, _ in arcs if pin == f"tp_in[{bit}]" and related == "core_clk"}
        if not {"setup_rising", "hold_rising"} <= checks:
            missing.append(f"tp_in[{bit}] checks {sorted(checks)}")
        outputs = {kind for pin, related, kind, _ in arcs if pin == f"tp_out[{bit}]" and related == "core_clk"}
        if outputs != {"rising_edge"}:
            missing.append(f"tp_out[{bit}] arcs {sorted(outputs)}")
    report.check(not missing, "lib_tp_bus",
                 f"{corner}: every tp_in bit has setup and hold at core_clk, every tp_out bit a core_clk edge arc",
                 "; ".join(missing[:3]))
    unknown = sorted(set(ports) - pins - {"scan_clk", "scan_mode"})
    listed = ", ".join(unknown[:4]) + (f" and {len(unknown) - 4} more" if len(unknown) > 4 else "")
    report.add(f"      {corner}: {len(arcs)} timing groups; ports without an arc besides scan_clk and "
               f"scan_mode: {listed or 'none'}")


def budget_table(report, models):
    """Worst arcs by port group and clock, from the models."""
    groups = {}
    for corner, (arcs, capacitance, _) in models.items():
        for pin, related, kind, tables in arcs:
            if kind in ("setup_rising", "hold_rising"):
                value = max(max(values) for _, values in tables.values())
            elif kind == "rising_edge":
                load = capacitance.get(pin, 0.0) + OUTPUT_LOAD
                value = max(at_load(tables[name], load) for name in ("cell_rise", "cell_fall") if name in tables)
            else:
                continue
            slot = groups.setdefault((re.sub(r"\[\d+\]$", "", pin), related), {}).setdefault(corner, {})
            slot[kind] = max(slot.get(kind, value), value)
    report.add("")
    report.add("Port budgets in the models (ns), the worst bit of each port and clock: setup and hold")
    report.add("constraints at the clock pin (a negative setup lets the data arrive after the edge),")
    report.add("and clock to output at 20 fF.")
    report.add(f"{'Port':<14}{'Clock':<10}" + "".join(f"{corner:>24}" for corner in MODEL_CORNERS))
    report.add(f"{'':<24}" + f"{'setup':>8}{'hold':>8}{'output':>8}" * len(MODEL_CORNERS))
    for (base, clock), corners in sorted(groups.items()):
        cells = ""
        for corner in MODEL_CORNERS:
            slot = corners.get(corner, {})
            cells += "".join(f"{slot[kind]:>8.3f}" if kind in slot else f"{'':>8}"
                             for kind in ("setup_rising", "hold_rising", "rising_edge"))
        report.add(f"{base:<14}{clock:<10}" + cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", type=Path, required=True, help="folder of the views")
    parser.add_argument("--odb", type=Path, required=True, help="the database the views were made from")
    parser.add_argument("--lefs", type=Path, nargs="+", required=True,
                        help="technology LEF first, then the cell and SRAM LEFs")
    parser.add_argument("--sram-libs", type=Path, nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="tool sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    args = parser.parse_args()

    views = args.views
    files = {
        "gds": views / f"{DESIGN}.gds",
        "lef": views / f"{DESIGN}.lef",
        "netlist": views / f"{DESIGN}.v",
        "lvs_netlist": views / f"{DESIGN}.lvs.v",
        "func_sdc": views / f"{DESIGN}_func.sdc",
        "shift_sdc": views / f"{DESIGN}_shift.sdc",
    }
    for corner, extraction in CORNERS.items():
        files[f"spef_{extraction}"] = views / f"{DESIGN}_{extraction}.spef"
    for corner in MODEL_CORNERS:
        files[f"lib_{corner}"] = views / f"{DESIGN}_{corner}.lib"
    work = views / "check"
    work.mkdir(parents=True, exist_ok=True)

    report = Report()
    started = time.time()
    report.add(f"{DESIGN} hand-off views: read-back and timing-model check")
    report.add("")
    report.add("SRAM paths rest on the typical-only SRAM Liberty (TT_1p8V_25C), read at every corner:")
    report.add("every figure below and every arc of the models that touches an SRAM is an estimate.")
    report.add("")
    report.add(f"Views: {views}")
    report.add(f"Database: {args.odb}")
    report.add("")
    report.add(f"{'View':<14}{'MB':>10}  File")
    missing = []
    for key, path in files.items():
        if path.is_file():
            report.add(f"{key:<14}{path.stat().st_size / 1e6:>10.1f}  {path.name}")
        else:
            missing.append(path)
    inputs = [args.odb, *args.lefs, *args.sram_libs]
    if "PDK_ROOT" not in os.environ:
        missing.append("PDK_ROOT (not set)")
    else:
        kit = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "lib"
        inputs += [kit / f"sky130_fd_sc_hd__{corner}.lib" for corner in CORNERS]
    missing += [path for path in inputs if not Path(path).is_file()]
    if missing:
        report.add("")
        for path in missing:
            report.cannot_run("views", f"no file {path}")
        return finish(report, views, started)

    cell_libs = {corner: kit / f"sky130_fd_sc_hd__{corner}.lib" for corner in CORNERS}
    openroad = ["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit"]
    sta = ["sta", "-threads", str(args.threads), "-no_splash", "-exit"]
    strict_sdc = ROOT / "flow" / "strict_sdc.tcl"
    func_commands = sdc_commands(files["func_sdc"])

    measures = MEASURE_PROCS + "\n".join(
        [f"measure {{{port}}} input" for port, _ in COMPARED_INPUTS]
        + [f"measure {{{port}}} output" for port, _ in COMPARED_OUTPUTS])

    def block(corner, sdc, measure):
        return BLOCK_SESSION.format(
            strict_sdc=strict_sdc, libs=tcl_list([cell_libs[corner], *args.sram_libs]),
            netlist=files["netlist"], design=DESIGN, spef=files[f"spef_{CORNERS[corner]}"], sdc=sdc,
            measure=measures + "\nreport_clock_latency -digits 3 -clocks {core_clk rx_clk ro_clk}" if measure else "")

    # Constraints of the comparison
    for corner in MODEL_CORNERS:
        (work / f"block_{corner}.sdc").write_text(block_constraints(func_commands))
    (work / "model.sdc").write_text(model_constraints(func_commands))

    sessions = {
        "database": (openroad, DATABASE_SESSION.format(odb=args.odb)),
        "lef": (openroad, LEF_SESSION.format(tech_lef=args.lefs[0], lef=files["lef"], design=DESIGN)),
        "netlist": (openroad, NETLIST_SESSION.format(lefs=tcl_list(args.lefs), netlist=files["netlist"], design=DESIGN)),
        "lvs_netlist": (openroad, NETLIST_SESSION.format(lefs=tcl_list(args.lefs), netlist=files["lvs_netlist"],
                                                         design=DESIGN)),
        "block_tt_025C_1v80": (sta, block("tt_025C_1v80", files["func_sdc"], False)),
        "block_shift": (sta, block("ss_100C_1v60", files["shift_sdc"], False)),
    }
    for corner in MODEL_CORNERS:
        sessions[f"block_{corner}"] = (sta, block(corner, work / f"block_{corner}.sdc", True))

    results = {}

    def attempt(name, command, script):
        try:
            return name, session(name, command, script, work)
        except (Unreadable, ViewError) as problem:
            return name, problem

    with ThreadPoolExecutor(max(1, args.jobs)) as pool:
        futures = [pool.submit(attempt, name, *job) for name, job in sessions.items()]
        for future in futures:
            name, result = future.result()
            results[name] = result

        # Models, in a wrapper with the database's ports
        database = results["database"]
        if isinstance(database, Exception):
            report.add("")
            report.cannot_run("database", str(database))
            return finish(report, views, started)
        ports = [(name, io) for name, io, sig in fields(database, "PORT") if sig not in ("POWER", "GROUND")]
        (work / "wrapper.v").write_text(wrapper_netlist(ports))
        model_jobs = {f"model_{corner}": (sta, MODEL_SESSION.format(
            model=files[f"lib_{corner}"], wrapper=work / "wrapper.v", design=DESIGN, sdc=work / "model.sdc",
            measure=measures)) for corner in MODEL_CORNERS}
        futures = [pool.submit(attempt, name, *job) for name, job in model_jobs.items()]
        for future in futures:
            name, result = future.result()
            results[name] = result

    die = [float(value) for value in fields(database, "DIE")[0]]
    core = [float(value) for value in fields(database, "CORE")[0]]
    total, logical = map(int, fields(database, "INSTANCES")[0])
    db = {"die": die, "core": core}
    port_names = [name for name, _ in ports]
    report.add("")
    report.add(f"Block: die {die[2]} x {die[3]} um, {len(ports)} signal ports, {total} instances "
               f"of which {logical} with a signal pin.")

    # READ-BACK
    report.add("")
    report.add("Read-back")

    def readable(key, name, what):
        result = results[name]
        if isinstance(result, Unreadable):
            report.cannot_run(key, str(result))
            return None
        if isinstance(result, ViewError):
            report.check(False, key, what, str(result))
            return None
        return result

    lef_lines = readable("lef", "lef", "OpenROAD reads the abstract")
    if lef_lines:
        report.check(True, "lef", "OpenROAD reads the abstract")
        check_lef(report, lef_lines, db, port_names)

    for key, expected in (("netlist", logical), ("lvs_netlist", total)):
        lines = readable(key, key, f"OpenROAD reads and links {files[key].name}")
        if not lines:
            continue
        count = int(fields(lines, "INSTANCES")[0][0])
        netlist_ports = {name for name, _ in fields(lines, "PORT")}
        wanted = set(port_names) | ({"VDD", "VSS"} if key == "lvs_netlist" else set())
        what = ("every instance with a signal pin" if key == "netlist"
                else "every instance, fill, tap and decap cells included, with VDD and VSS ports")
        report.check(count == expected and netlist_ports == wanted, key,
                     f"OpenROAD links {count} instances, {what}",
                     f"database {expected}; ports missing {sorted(wanted - netlist_ports)[:3]}, "
                     f"extra {sorted(netlist_ports - wanted)[:3]}" if count != expected or netlist_ports != wanted else "")

    try:
        check_gds(report, files["gds"], die)
    except Unreadable as problem:
        report.cannot_run("gds", str(problem))
    except ViewError as problem:
        report.check(False, "gds", "KLayout reads the layout", str(problem))

    block_results = {}
    for name, corner, sdc in (("block_ss_100C_1v60", "ss_100C_1v60", work / "block_ss_100C_1v60.sdc"),
                              ("block_ff_n40C_1v95", "ff_n40C_1v95", work / "block_ff_n40C_1v95.sdc"),
                              ("block_tt_025C_1v80", "tt_025C_1v80", files["func_sdc"]),
                              ("block_shift", "ss_100C_1v60", files["shift_sdc"])):
        spef = files[f"spef_{CORNERS[corner]}"].name
        lines = readable("sdc" if name == "block_shift" else "spef", name,
                         f"OpenSTA reads {files['netlist'].name}, {spef} and {sdc.name} at {corner}")
        if not lines:
            continue
        block_results[name] = lines
        clocks = {clock: propagated for clock, _, propagated in fields(lines, "CLOCK")}
        worst = {kind: value if value == "none" else f"{float(value):.3f}" for kind, value in fields(lines, "WORST")}
        if name == "block_shift":
            report.check(set(clocks) == {"scan_clk"} and set(clocks.values()) == {"1"}, "sdc",
                         f"OpenSTA reads {sdc.name}: scan_clk, propagated",
                         f"worst setup {worst.get('max')}, hold {worst.get('min')} ns at {corner} on {spef}")
            continue
        unannotated = fields(lines, "UNANNOTATED")[0]
        report.check(int(unannotated[0]) == 0, "spef",
                     f"OpenSTA reads {spef} at {corner}: every driven net with a load is annotated",
                     f"{unannotated[0]} unannotated, first {unannotated[1]}" if int(unannotated[0]) else "")
        if name == "block_tt_025C_1v80":
            report.check(set(clocks) == CLOCKS and set(clocks.values()) == {"1"}, "sdc",
                         f"OpenSTA reads {sdc.name}: core_clk, rx_clk and ro_clk, propagated",
                         f"worst setup {worst.get('max')}, hold {worst.get('min')} ns at {corner} on {spef}")

    models = {}
    for corner in MODEL_CORNERS:
        lines = readable("lib", f"model_{corner}", f"OpenSTA reads {files[f'lib_{corner}'].name}")
        if not lines:
            continue
        report.check(True, "lib", f"OpenSTA reads {files[f'lib_{corner}'].name} and links it in a wrapper")
        arcs, capacitance, clocks = liberty_arcs(files[f"lib_{corner}"])
        models[corner] = (arcs, capacitance, clocks)
        check_liberty_structure(report, corner, arcs, clocks, port_names)

    # COMPARISON
    report.add("")
    report.add("Timing models against the block")
    report.add("Both sides are timed by OpenSTA with propagated clocks, zero external delays on the")
    report.add("compared ports, 20 fF on outputs and no OCV derate. The block is the view netlist")
    report.add("with the view SPEF of the corner and the func view SDC, without port budgets, derates")
    report.add("or a driving cell on the clock ports, as the models are written. The model is a wrapper")
    report.add(f"around the Liberty cell. The tolerance is {TOLERANCE_NS * 1000:.0f} ps: with the same engine and extraction on")
    report.add("both sides, only the model's own interpolation in load is left (3 ps at most on run r08),")
    report.add("while models written with a known fault were off by 28 ps to 4.4 ns.")
    report.add("")
    report.add(f"{'Corner':<14}{'Port':<14}{'Check':<7}{'Model':>9}{'Block':>9}{'Diff':>8}  (slack, ns)")
    worst_difference = 0.0
    for corner in MODEL_CORNERS:
        model_lines = results.get(f"model_{corner}")
        block_lines = block_results.get(f"block_{corner}")
        if isinstance(model_lines, Unreadable) or isinstance(results.get(f"block_{corner}"), Unreadable):
            report.cannot_run("lib_vs_block", f"{corner}: the model or the block was not timed")
            continue
        if not isinstance(model_lines, list) or block_lines is None:
            report.check(False, "lib_vs_block", f"{corner}: not compared, the model or the block could not be read")
            continue
        model_paths = {(port, kind): value for port, kind, value in fields(model_lines, "PATH")}
        block_paths = {(port, kind): value for port, kind, value in fields(block_lines, "PATH")}
        bad = []
        for port, _ in COMPARED_INPUTS + COMPARED_OUTPUTS:
            for kind in ("max", "min"):
                model, blocked = model_paths.get((port, kind)), block_paths.get((port, kind))
                label = "setup" if kind == "max" else "hold"
                if model in (None, "none") or blocked in (None, "none"):
                    bad.append(f"{port} {label}: no path (model {model}, block {blocked})")
                    report.add(f"{corner:<14}{port:<14}{label:<7}{str(model):>9}{str(blocked):>9}")
                    continue
                model, blocked = float(model), float(blocked)
                difference = model - blocked
                worst_difference = max(worst_difference, abs(difference))
                flag = "" if abs(difference) <= TOLERANCE_NS else "  over"
                if flag:
                    bad.append(f"{port} {label} {difference * 1000:+.0f} ps")
                report.add(f"{corner:<14}{port:<14}{label:<7}{model:>9.3f}{blocked:>9.3f}{difference * 1000:>+7.0f}p{flag}")
        report.check(not bad, "lib_vs_block", f"{corner}: the model's port paths match the block's", "; ".join(bad[:4]))

        model_latency = {}
        for pin, _, kind, tables in models.get(corner, ([],))[0]:
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables:
                rise = tables["cell_rise"][1][0]
                low, high = model_latency.get(pin, (None, None))
                model_latency[pin] = (rise, high) if kind.startswith("min") else (low, rise)
        block_latency = latency_lines(block_lines)
        for clock in sorted(CLOCKS):
            if clock not in model_latency or clock not in block_latency:
                report.cannot_run("lib_insertion", f"{corner}: no latency of {clock}")
                continue
            (model_low, model_high), (block_low, block_high) = model_latency[clock], block_latency[clock]
            off = max(abs(model_low - block_low), abs(model_high - block_high))
            report.check(off <= TOLERANCE_NS, "lib_insertion",
                         f"{corner}: {clock} insertion {model_low:.3f} to {model_high:.3f} ns in the model, "
                         f"{block_low:.3f} to {block_high:.3f} ns in the block")
    if models:
        budget_table(report, models)
    return finish(report, views, started)


def finish(report, views, started):
    report.add("")
    status = 2 if report.unrun else 1 if report.failures else 0
    report.add(f"views check: {report.failures + report.unrun} failed ({report.unrun} could not run), "
               f"{time.time() - started:.0f} s; exit {status}")
    (views / "report.txt").write_text("\n".join(report.lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
