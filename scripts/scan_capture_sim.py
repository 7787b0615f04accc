import argparse
import json
import re
import sys
import time
from pathlib import Path

from scan_shift_sim import CELL_MODELS, CHAINS, SRAMS, TAP_CELL, CannotRun, run, sram_model

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_capture_tb.sv"
DOMAINS = ["core_clk", "rx_clk", "ro_clk"]
RESETS = ["core_rst_n", "rx_rst_n", "ro_rst_n"]
MAX_GATES = 13
COMPILE_TIMEOUT = 900
RUN_TIMEOUT = 2700

# The walk starts at each functional clock port and follows buffers,
# inverters, the root mux (from A0 only) and the clock gates down to the
# scan flops. It stops at SRAM clock pins and lockup latches and gives up on
# any other cell, since the domain of what lies behind it is unknown.
TRACE = r"""
read_db {%(odb)s}
write_verilog -remove_cells %(tap)s {%(netlist)s}
set block [ord::get_db_block]
set out [open {%(trace)s} w]

proc select_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
foreach port {%(domains)s} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts stderr "TRACE ERROR no port $port"
    exit 1
  }
  set pending [list [list [$bterm getNet] {}]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net gates
    set pending [lrange $pending 0 end-1]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$sink getMTerm] getName]
      if {[$master isBlock]} continue
      # Antenna diodes hang on routed clock nets and carry no clock
      if {[string match *__diode_* $cell]} continue
      if {[$master findMTerm SCD] ne "NULL" && $pin eq "CLK"} {
        puts $out "flop [$inst getName] $cell $port [join $gates ,]"
        continue
      }
      set next ""
      set path $gates
      if {[string match *dlclkp* $cell] && $pin eq "CLK"} {
        set next GCLK
        lappend path [$inst getName]
      } elseif {[string match *__mux2_* $cell] && $pin eq "A0"} {
        if {[select_port [[$inst findITerm S] getNet]] ne "scan_mode"} {
          puts stderr "TRACE ERROR $port reaches mux [$inst getName], whose select is not scan_mode"
          exit 1
        }
        puts $out "root [$inst getName] $port"
        set next X
      } elseif {[string match *__dlxtn_* $cell] && $pin eq "GATE_N"} {
        continue
      } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} $cell]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            set next [[$term getMTerm] getName]
          }
        }
        # The tree builder's dummy loads drive nothing
        if {$next ne "" && [[$inst findITerm $next] getNet] eq "NULL"} continue
      }
      if {$next eq "" || [[$inst findITerm $next] getNet] eq "NULL"} {
        puts stderr "TRACE ERROR $port reaches pin $pin of [$inst getName] ($cell), which the trace cannot follow"
        exit 1
      }
      lappend pending [list [[$inst findITerm $next] getNet] $path]
    }
  }
}

# Both stages of each reset synchronizer: the flops whose D is reached from a
# reset port through buffers, and the flops those feed in the same way.
proc data_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      set cell [[$inst getMaster] getName]
      if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$sink getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {__(buf|dlygate|dlymetal|clkdlybuf)} $cell]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
foreach port {%(resets)s} {
  foreach stage [data_loads [[$block findBTerm $port] getNet]] {
    puts $out "reset [$stage getName]"
    foreach second [data_loads [[$stage findITerm Q] getNet]] {
      puts $out "reset [$second getName]"
    }
  }
}
close $out
"""


def verilog_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path, broken):
    if not path.is_file():
        raise CannotRun(f"no chain file {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
        order = {}
        for chain in chains:
            index = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
            flops = [str(name) for name in chain["flops"]]
            if len(flops) != int(chain["length"]):
                raise ValueError(f"chain {index} lists {len(flops)} flops but has length {chain['length']}")
            order[index] = flops
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    if sorted(order) != list(range(CHAINS)):
        raise CannotRun(f"{path} lists chains {sorted(order)}, not 0 to {CHAINS - 1}")

    # Seeded faults that the test must catch
    if broken == "swap-chains":
        order[0], order[1] = order[1], order[0]
    return [order[index] for index in range(CHAINS)]


def write_netlist_and_trace(database, out):
    if not database.is_file():
        raise CannotRun(f"no database {database}")
    netlist = out / "onyx_clu_capture.v"
    trace = out / "clock_trace.txt"
    script = out / "write_netlist.tcl"
    script.write_text(TRACE % {"odb": database.resolve(), "tap": TAP_CELL, "netlist": netlist,
                               "trace": trace, "domains": " ".join(DOMAINS),
                               "resets": " ".join(RESETS)})
    log = out / "write_netlist.log"
    status = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], log, 600)
    errors = [line for line in log.read_text().splitlines() if "ERROR" in line]
    if status or errors or not netlist.is_file() or not trace.is_file():
        raise CannotRun(errors[0] if errors else f"openroad could not write the netlist (log {log})")
    return netlist, trace


def read_trace(path):
    flops = {}
    roots = {}
    gates = []
    resets = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "flop" and len(fields) in (4, 5):
            if fields[1] in flops:
                raise CannotRun(f"{fields[1]} is reached from two clock ports")
            path_gates = fields[4].split(",") if len(fields) == 5 else []
            for gate in path_gates:
                if gate not in gates:
                    gates.append(gate)
            flops[fields[1]] = (fields[2], DOMAINS.index(fields[3]), [gates.index(gate) for gate in path_gates])
        elif fields[0] == "root" and len(fields) == 3:
            roots[fields[2]] = fields[1]
        elif fields[0] == "reset" and len(fields) == 2:
            resets.add(fields[1])
        else:
            raise CannotRun(f"{path}: unparsed line '{line}'")
    if sorted(roots) != sorted(DOMAINS):
        raise CannotRun(f"root muxes found for {sorted(roots)}, not for every one of {DOMAINS}")
    if len(gates) > MAX_GATES:
        raise CannotRun(f"{len(gates)} clock gates, the bench takes {MAX_GATES}")
    if len(resets) != 4 * len(RESETS):
        raise CannotRun(f"{len(resets)} reset synchronizer flops found, not {4 * len(RESETS)}")
    return flops, roots, gates, resets


def write_probes(chains, flops, roots, gates, resets, out):
    order = [name for chain in chains for name in chain]
    unknown = [name for name in order if name not in flops]
    if unknown:
        raise CannotRun(f"{len(unknown)} chain flops are not scan flops on a functional clock, first {unknown[0]}")
    if len(set(order)) != len(order):
        raise CannotRun("a flop stands twice in the chains")
    outside = sorted(set(flops) - set(order))

    lines = [f"task read_flops(output logic [{len(order) - 1}:0] q, "
             f"output logic [{len(order) - 1}:0] selected, output logic [{max(len(gates), 1) - 1}:0] open);",
             "  open = '1;"]
    classes = []
    for index, name in enumerate(order):
        cell, domain, path_gates = flops[name]
        pin = f"dut.\\{verilog_name(name)} "
        lines.append(f"  q[{index}] = {pin}.Q;")
        if "__sedf" in cell:
            lines.append(f"  selected[{index}] = {pin}.DE ? {pin}.D : {pin}.Q;")
        elif "__sdf" in cell:
            lines.append(f"  selected[{index}] = {pin}.D;")
        else:
            raise CannotRun(f"{name} is a {cell}, whose next state the bench does not know")
        classes.append(f"{sum(1 << gate for gate in path_gates) << 3 | (name in resets) << 2 | domain:04x}")
    for index, gate in enumerate(gates):
        pin = f"dut.\\{verilog_name(gate)} "
        lines.append(f"  open[{index}] = {pin}.GATE | {pin}.SCE;")
    lines.append("endtask")
    for index, domain in enumerate(DOMAINS):
        lines.append(f"assign root_clock[{index}] = dut.\\{verilog_name(roots[domain])} .X;")

    probes = out / "scan_capture_probes.svh"
    probes.write_text("// Written by scripts/scan_capture_sim.py\n" + "\n".join(lines) + "\n")
    table = out / "flop_classes.hex"
    table.write_text("\n".join(classes) + "\n")
    (out / "flop_order.txt").write_text("\n".join(order) + "\n")
    return table, outside


def quiet_sram_model(name, out):
    model = sram_model(name, out)
    text = model.read_text()
    model.write_text(re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text))
    return model


def simulate(netlist, chains, gates, table, out, seed, wrong_domain):
    for model in CELL_MODELS + [BENCH, netlist]:
        if not model.is_file():
            raise CannotRun(f"no file {model}")
    models = [quiet_sram_model(name, out) for name in SRAMS]
    program = out / "scan_capture.vvp"
    compile_log = out / "compile.log"
    # As in the shift test, only flip-flops and latches take a unit delay.
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
                  f"-DCAPTURE_FLOPS={sum(map(len, chains))}", f"-DCAPTURE_GATES={max(len(gates), 1)}",
                  "-I", str(out), "-s", "scan_capture_tb", "-o", str(program),
                  str(BENCH), str(netlist), *map(str, CELL_MODELS), *map(str, models)],
                 compile_log, COMPILE_TIMEOUT)
    if status or not program.is_file():
        raise CannotRun(f"iverilog failed (log {compile_log})")

    plusargs = [f"+length{index}={len(chain)}" for index, chain in enumerate(chains)]
    run_log = out / "capture.log"
    status = run(["vvp", "-n", str(program), *plusargs, f"+seed={seed}", f"+classes={table}",
                  f"+wrong_domain={int(wrong_domain)}"], run_log, RUN_TIMEOUT)
    results = [line for line in run_log.read_text().splitlines() if line.startswith("CAPTURE")]
    if status:
        raise CannotRun(f"vvp exited with {status} (log {run_log})")
    if any(line.startswith("CAPTURE ERROR") for line in results):
        raise CannotRun("; ".join(line for line in results if line.startswith("CAPTURE ERROR")))
    if not any(line.startswith(("CAPTURE PASS", "CAPTURE FAIL")) for line in results):
        raise CannotRun(f"the bench gave no verdict (log {run_log})")
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Capture one pseudo-random load per clock domain of onyx_clu at gate level and "
                    "compare every flop and every shifted-out bit with the netlist's own next state. "
                    "Exit status 1 when a bit differs, 2 when the simulation cannot run.")
    parser.add_argument("--odb", type=Path,
                        default=Path("build/flow/results/sky130hd/onyx_clu/eco/6_final.odb"))
    parser.add_argument("--chains", type=Path, help="chain file of the stitch (default: scan_chains.json "
                        "beside --odb)")
    parser.add_argument("--out", type=Path, default=Path("build/own/scan_capture"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", choices=["swap-chains", "wrong-domain"],
                        help="seed a fault the test must catch: chains 0 and 1 swapped in the chain "
                             "file, or each capture pulse on the next domain's clock")
    args = parser.parse_args()

    started = time.time()
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        out = args.out.resolve()
        chains = read_chains(args.chains or args.odb.parent / "scan_chains.json", args.broken)
        netlist, trace = write_netlist_and_trace(args.odb, out)
        flops, roots, gates, resets = read_trace(trace)
        table, outside = write_probes(chains, flops, roots, gates, resets, out)
        results = simulate(netlist, chains, gates, table, out, args.seed, args.broken == "wrong-domain")
    except CannotRun as error:
        print(f"FAIL  cannot run: {error}")
        return 2

    order = (out / "flop_order.txt").read_text().split()
    unknown = {}
    for line in results:
        found = re.match(r"CAPTURE MISMATCH (.*) flop (\d+) (.*)", line)
        listed = re.match(r"CAPTURE UNKNOWN domain (\w+) flop (\d+)", line)
        if found:
            print(f"MISMATCH {found.group(1)} {verilog_name(order[int(found.group(2))])} {found.group(3)}")
        elif listed:
            group = re.sub(r"(\[\d+\])+|\$.*", "", verilog_name(order[int(listed.group(2))]))
            unknown[(listed.group(1), group)] = unknown.get((listed.group(1), group), 0) + 1
        elif line.startswith(("CAPTURE DOMAIN", "CAPTURE MISMATCH")):
            print(line.removeprefix("CAPTURE "))
    for (domain, group), count in sorted(unknown.items()):
        print(f"UNKNOWN {domain} {group}: {count} flops")
    for name in outside[:5]:
        print(f"MISMATCH {name} is in no chain")

    passed = results[-1].startswith("CAPTURE PASS") and not outside
    minutes, seconds = divmod(round(time.time() - started), 60)
    print(f"{'PASS' if passed else 'FAIL'}  scan capture of {len(DOMAINS)} domains, {len(order)} flops, "
          f"{len(gates)} clock gates, seed {args.seed}, {minutes}:{seconds:02d}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
