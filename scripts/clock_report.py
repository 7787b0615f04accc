import argparse
import os
import statistics
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
LIMIT_CORNER = "ss_100C_1v60"
INSERTION = (3.0, 3.8)
SKEW = 0.6
GATED_SHARE = 0.60
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
THREADS = 8

# One session for each corner. Every sink of core_clk is reached from the root
# mux through buffers, inverters and the regional gates. A sink line gives
# whether a gate was passed, the kind of sink, the repeaters on its path, the
# late rising arrival in ns and the pin.
SESSION = r"""
source {strict_sdc}
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
source {rc}
{parasitics}

set block [ord::get_db_block]
set root ""
foreach load [[[$block findBTerm core_clk] getNet] getITerms] {{
  foreach pin [[$load getInst] getITerms] {{
    if {{[$pin isOutputSignal]}} {{
      set root [$pin getNet]
    }}
  }}
}}
if {{$root eq ""}} {{
  puts "ERROR no clock mux behind core_clk"
  exit 1
}}
puts "ROOT [$root getName]"

proc walk {{net gated repeaters branch inversions}} {{
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {{
    set cell [get_cells -of_objects $pin]
    set lib [get_lib_cells -of_objects $cell]
    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {{[string match *__diode_* [get_name $lib]]}} {{
      # Antenna diodes hang on routed clock nets and carry no clock.
      continue
    }}
    if {{[get_property $lib is_buffer] || [get_property $lib is_inverter]}} {{
      if {{[regexp {{^clk_(trunk_[a-z_]+|side_[a-z_]+_[0-9]+)$}} [get_name $cell]]
           && ![string match *_repeater [get_name $cell]]}} {{
        set branch [get_name $cell]
      }}
      if {{$output ne ""}} {{
        walk $output $gated [expr {{$repeaters + 1}}] $branch \
          [expr {{$inversions + [get_property $lib is_inverter]}}]
      }}
    }} elseif {{[get_property $pin is_register_clock]}} {{
      set kind [expr {{[get_property $lib is_memory] ? "sram" : "register"}}]
      set arrival [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      puts "SINK $gated $kind $repeaters $branch $inversions $arrival $fall [get_full_name $pin]"
    }} elseif {{[get_property $pin is_clock] && $output ne ""}} {{
      puts "GATECLK $inversions [get_full_name $pin]"
      walk $output 1 $repeaters $branch $inversions
    }} else {{
      puts "OTHER [get_full_name $pin]"
    }}
  }}
}}
puts "PERIOD [get_property [get_clocks core_clk] period]"
walk [get_nets [$root getName]] 0 0 root 0

# REGIONAL GATE ENABLES
foreach inst [$block getInsts] {{
  if {{![string match *sdlclkp* [[$inst getMaster] getName]]}} continue
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_pins [$inst getName]/GATE] -format full -digits 3
  set text [sta::redirect_string_end]
  set group none
  set start none
  set slack none
  regexp {{Path Group: (\S+)}} $text -> group
  regexp {{Startpoint: (\S+)}} $text -> start
  regexp {{(-?[0-9.]+) +slack \((?:MET|VIOLATED)\)}} $text -> slack
  puts "GATE [$inst getName] $group $slack $start"
}}
puts DONE
"""


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    # Each line starts with the verdict and the item's key, as
    # scripts/own_checks.py reads it.
    def check(self, passed, key, what, detail=""):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {key}: {what}" + (f"  ({detail})" if detail else ""))

    def note(self, text):
        print(f"NOTE  {text}")


def liberty_files(corner):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Unreadable("PDK_ROOT is not set")
    kit = Path(pdk) / "sky130A" / "libs.ref"
    files = [kit / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{corner}.lib"]
    files += [kit / "sky130_sram_macros" / "lib" / f"{name}_TT_1p8V_25C.lib" for name in SRAMS]
    for path in files:
        if not path.is_file():
            raise Unreadable(f"no Liberty file {path}")
    return files


def measure(corner, args, threads):
    spef = args.spef.replace("{corner}", corner) if args.spef else None
    if spef and not Path(spef).is_file():
        raise Unreadable(f"no parasitics file {spef}")
    session = SESSION.format(
        strict_sdc=ROOT / "flow" / "strict_sdc.tcl",
        libs=" ".join(str(path) for path in liberty_files(corner)),
        odb=args.odb,
        sdc=args.sdc,
        rc=Path(os.environ["FLOW_HOME"]) / "platforms" / "sky130hd" / "setRC.tcl",
        parasitics=f"read_spef {spef}" if spef else "estimate_parasitics -placement",
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(session)
    try:
        run = subprocess.run(
            ["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit", script.name],
            capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "DONE" not in lines:
        tail = [line for line in lines + run.stderr.splitlines() if line.strip()][-5:]
        raise Unreadable(f"openroad stopped at {corner}: " + " | ".join(tail))

    sinks = []
    others = []
    gates = []
    gate_clocks = []
    period = None
    for line in lines:
        fields = line.split(maxsplit=8)
        if fields and fields[0] == "SINK":
            gated, kind, repeaters, branch, inversions, arrival, fall, pin = fields[1:]
            sinks.append({"gated": gated == "1", "kind": kind, "repeaters": int(repeaters),
                          "branch": branch, "inversions": int(inversions), "arrival": float(arrival),
                          "fall": float(fall), "pin": pin})
        elif fields and fields[0] == "GATECLK":
            gate_clocks.append({"inversions": int(fields[1]), "pin": fields[2]})
        elif fields and fields[0] == "PERIOD":
            period = float(fields[1])
        elif fields and fields[0] == "OTHER":
            others.append(fields[1])
        elif fields and fields[0] == "GATE":
            name, group, slack, start = line.split()[1:5]
            gates.append({"gate": name, "group": group, "start": start,
                          "slack": None if slack == "none" else float(slack)})
    if not sinks:
        raise Unreadable(f"no sink of core_clk found at {corner}")
    if not gates:
        raise Unreadable(f"no regional gate found at {corner}")
    if not gate_clocks:
        raise Unreadable(f"no regional gate clock pin found at {corner}")
    if period is None:
        raise Unreadable(f"no core_clk period read at {corner}")
    return sinks, others, gates, gate_clocks, period


# A branch is the tree below a trunk inverter or a side branch's long-wire
# buffer, named after that cell.
def print_branches(results):
    corners = list(results)
    print(f"{'Branch':<22} {'Sinks':>6} " + " ".join(f"{corner:>15}" for corner in corners))
    names = sorted({sink["branch"] for sinks, *_ in results.values() for sink in sinks})
    for name in names:
        cells = []
        count = 0
        for corner in corners:
            arrivals = [sink["arrival"] for sink in results[corner][0] if sink["branch"] == name]
            count = len(arrivals)
            cells.append(f"{min(arrivals):>7.3f}-{max(arrivals):<7.3f}")
        print(f"{name:<22} {count:>6} " + " ".join(cells))


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of core_clk by corner.")
    parser.add_argument("--odb", required=True, type=Path, help="database with a built clock tree")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "func.sdc")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--spef", help="parasitics instead of the placement estimate; {corner} is replaced")
    parser.add_argument("--insertion", nargs=2, type=float, default=INSERTION, metavar=("MIN", "MAX"))
    parser.add_argument("--skew", type=float, default=SKEW)
    parser.add_argument("--gated-share", type=float, default=GATED_SHARE)
    parser.add_argument("--branches", action="store_true",
                        help="also list each trunk and side branch's arrivals by corner")
    args = parser.parse_args()

    report = Report()
    try:
        for path in (args.odb, args.sdc):
            if not path.is_file():
                raise Unreadable(f"no file {path}")
        if LIMIT_CORNER not in args.corners:
            raise Unreadable(f"the limits hold at {LIMIT_CORNER}, which is not among the corners")
        if "FLOW_HOME" not in os.environ:
            raise Unreadable("FLOW_HOME is not set")
        threads = max(1, THREADS // len(args.corners))
        with ThreadPoolExecutor(len(args.corners)) as pool:
            results = dict(zip(args.corners, pool.map(lambda corner: measure(corner, args, threads), args.corners)))
    except Unreadable as problem:
        print(f"FAIL  cannot run: {problem}")
        sys.exit(2)

    print(f"{'Corner':<14} {'Sinks':>6} {'Min':>7} {'Max':>7} {'Mean':>7} {'Skew':>7}   (ns, late rising arrival)")
    for corner, (sinks, *_) in results.items():
        arrivals = [sink["arrival"] for sink in sinks]
        print(f"{corner:<14} {len(arrivals):>6} {min(arrivals):>7.3f} {max(arrivals):>7.3f} "
              f"{statistics.mean(arrivals):>7.3f} {max(arrivals) - min(arrivals):>7.3f}")

    if args.branches:
        print_branches(results)

    # The SRAMs take address and controls on the rising edge and give read
    # data after the falling one, so the falling edge's own insertion sets
    # the half-cycle read: fall arrival less half the period, against the
    # rising insertion (design review row 21).
    print(f"{'SRAM clock pin':<34} " + " ".join(f"{corner + ' rise/fall':>25}" for corner in results))
    srams = sorted({sink["pin"] for sinks, *_ in results.values() for sink in sinks if sink["kind"] == "sram"})
    for pin in srams:
        cells = []
        for corner, (sinks, _, _, _, period) in results.items():
            sink = next(item for item in sinks if item["pin"] == pin)
            cells.append(f"{sink['arrival']:>11.3f}/{sink['fall'] - period / 2:<13.3f}")
        print(f"{pin:<34} " + " ".join(cells))

    sinks, others, gates, gate_clocks, _ = results[LIMIT_CORNER]
    registers = [sink for sink in sinks if sink["kind"] == "register"]
    gated = sum(sink["gated"] for sink in registers)
    share = gated / len(registers) if registers else 0.0
    earliest = min(sinks, key=lambda sink: sink["arrival"])
    latest = max(sinks, key=lambda sink: sink["arrival"])
    print(f"Registers {len(registers)}, of which {gated} behind a regional gate ({share:.1%}). "
          f"SRAM clock pins {len(sinks) - len(registers)}.")
    print(f"Earliest at {LIMIT_CORNER}: {earliest['pin']} {earliest['arrival']:.3f} ns. "
          f"Latest: {latest['pin']} {latest['arrival']:.3f} ns.")

    bare = [sink["pin"] for sink in sinks if sink["repeaters"] == 0]
    report.check(not bare, "clock_tree", "every sink is reached through the clock tree",
                 f"{len(bare)} sinks hang on the root or a gate output, first {bare[0]}" if bare else "")
    report.check(not others, "clock_tree", "the clock reaches only registers, SRAMs, buffers and gates",
                 f"{len(others)} other pins, first {others[0]}" if others else "")
    # A sink or gate clock pin behind an odd count of inverters from the root
    # mux is clocked on the falling edge (design review row 25).
    odd = [item["pin"] for item in sinks + gate_clocks if item["inversions"] % 2]
    report.check(not odd, "clock_tree", "every sink and gate clock pin sees an even count of inversions from the root mux",
                 f"{len(odd)} pins with an odd count, first {odd[0]}" if odd else "")
    low, high = args.insertion
    arrivals = [sink["arrival"] for sink in sinks]
    report.check(min(arrivals) >= low, "clock_insertion", f"insertion at {LIMIT_CORNER} is at least {low} ns", f"{min(arrivals):.3f} ns")
    report.check(max(arrivals) <= high, "clock_insertion", f"insertion at {LIMIT_CORNER} is at most {high} ns", f"{max(arrivals):.3f} ns")
    skew = max(arrivals) - min(arrivals)
    report.check(skew <= args.skew, "clock_skew", f"skew at {LIMIT_CORNER} is at most {args.skew} ns", f"{skew:.3f} ns")
    report.check(share >= args.gated_share, "gated_share", f"at least {args.gated_share:.0%} of registers are gated", f"{share:.1%}")
    # Every enable must meet setup as a path of core_clk, under no exception:
    # an exception would move the path to another group or drop it.
    for gate in gates:
        print(f"Enable of {gate['gate']} at {LIMIT_CORNER}: slack "
              f"{'none' if gate['slack'] is None else format(gate['slack'], '.3f')} ns, "
              f"group {gate['group']}, from {gate['start']}")
        timed = gate["slack"] is not None and gate["group"] == "core_clk"
        report.check(timed and gate["slack"] >= 0, "gate_enable",
                     f"{gate['gate']} enable meets setup at {LIMIT_CORNER} as a core_clk path",
                     f"{'untimed' if gate['slack'] is None else format(gate['slack'], '.3f') + ' ns'}, group {gate['group']}")
    if args.spef is None:
        report.note("wires are estimated from placement, not extracted")
    report.note("the SRAMs have a typical view only, read at every corner")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
