import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_MODELS = [KIT / "sky130_fd_sc_hd/verilog/primitives.v", KIT / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"
CHAINS = 8
COMPILE_TIMEOUT = 900
RUN_TIMEOUT = 1800


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} took longer than {timeout} s (log {log})")
    return result.returncode


def write_netlist(database, netlist, out):
    if not database.is_file():
        raise CannotRun(f"no database {database}")
    script = out / "write_netlist.tcl"
    raw = out / "netlist.raw.v"
    script.write_text(f"read_db {{{database.resolve()}}}\nwrite_verilog -remove_cells {TAP_CELL} {{{raw}}}\n")
    status = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / "write_netlist.log", 600)
    if status or not raw.is_file():
        raise CannotRun(f"openroad could not write the netlist (log {out / 'write_netlist.log'})")
    with open(netlist, "w") as target, open(raw) as source:
        target.write(f"// Written by scripts/scan_shift_sim.py from {database}\n")
        for line in source:
            target.write(line)
    raw.unlink()


def read_lengths(path):
    if not path.is_file():
        raise CannotRun(f"no chain file {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
        lengths = {int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1)): int(chain["length"])
                   for chain in chains}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    if sorted(lengths) != list(range(CHAINS)):
        raise CannotRun(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[index] for index in range(CHAINS)]


# Icarus cannot bind the kit model's memory, which is declared below the blocks
# that use it. The copy declares it after the parameters instead.
def sram_model(name, out):
    source = KIT / "sky130_sram_macros" / "verilog" / f"{name}.v"
    if not source.is_file():
        raise CannotRun(f"no SRAM model {source}")
    lines = []
    for line in source.read_text().splitlines():
        if re.match(r"reg \[DATA_WIDTH-1:0\] +mem", line):
            continue
        lines.append(line)
        if "parameter T_HOLD" in line:
            lines.append("  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];")
    target = out / f"{name}.v"
    target.write_text("\n".join(lines) + "\n")
    return target


def simulate(netlist, lengths, out, seed, extra):
    for model in CELL_MODELS + [BENCH, netlist]:
        if not model.is_file():
            raise CannotRun(f"no file {model}")
    models = [sram_model(name, out) for name in SRAMS]
    program = out / "scan_shift.vvp"
    compile_log = out / "compile.log"
    # The kit's models delay only flip-flops and latches (UNIT_DELAY); gates,
    # clock buffers and clock gates switch in zero time. With one unit on
    # each register, every register of a clock tree samples before any of
    # them changes, as on silicon where the tree's skew is under clock to Q.
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                  "-o", str(program), str(BENCH), str(netlist), *map(str, CELL_MODELS), *map(str, models)],
                 compile_log, COMPILE_TIMEOUT)
    if status or not program.is_file():
        raise CannotRun(f"iverilog failed (log {compile_log})")

    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    run_log = out / "shift.log"
    status = run(["vvp", "-n", str(program), *plusargs, f"+seed={seed}", f"+extra={extra}"],
                 run_log, RUN_TIMEOUT)
    results = [line for line in run_log.read_text().splitlines() if line.startswith("SCAN")]
    if status:
        raise CannotRun(f"vvp exited with {status} (log {run_log})")
    if any(line.startswith("SCAN ERROR") for line in results):
        raise CannotRun("; ".join(line for line in results if line.startswith("SCAN ERROR")))
    if not any(line.startswith(("SCAN PASS", "SCAN FAIL")) for line in results):
        raise CannotRun(f"the bench gave no verdict (log {run_log})")
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pseudo-random pattern through every scan chain of the placed onyx_clu "
                    "at gate level and compare each scan_out with it. "
                    "Exit status 1 when a chain fails, 2 when the simulation cannot run.")
    parser.add_argument("--odb", type=Path,
                        default=Path("build/flow/results/sky130hd/onyx_clu/eco/6_final.odb"))
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--chains", type=Path, help="chain file of the stitch (default: scan_chains.json "
                        "beside --odb)")
    parser.add_argument("--out", type=Path, default=Path("build/scan/sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=128, help="cycles checked beyond the longest chain")
    args = parser.parse_args()

    started = time.time()
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        lengths = read_lengths(args.chains or args.odb.parent / "scan_chains.json")
        netlist = args.netlist
        if netlist is None:
            netlist = args.out / "onyx_clu_scan.v"
            write_netlist(args.odb, netlist, args.out)
        results = simulate(netlist.resolve(), lengths, args.out.resolve(), args.seed, args.extra)
    except CannotRun as error:
        print(f"FAIL  cannot run: {error}")
        return 2

    chain_lines = [line for line in results if line.startswith("SCAN CHAIN")]
    for line in chain_lines:
        print(line.removeprefix("SCAN "))
    verdict = [line for line in results if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    minutes, seconds = divmod(round(time.time() - started), 60)
    passed = len(chain_lines) == CHAINS and verdict[-1].startswith("SCAN PASS")
    print(f"{'PASS' if passed else 'FAIL'}  scan shift of {CHAINS} chains, lengths {lengths}, "
          f"seed {args.seed}, {minutes}:{seconds:02d}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
