import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from fourstate_sim import ROOT, SRAMS, SRAM_ACCESS, CannotRun, icarus_sram_model, run_tool

BENCH = "tb/pointer_skew_tb.sv"
BENCH_TOP = "pointer_skew_tb"
CASES = ["late", "early"]


def main():
    parser = argparse.ArgumentParser(description="Receive-buffer pointer crossing of onyx_clu with one "
                                                 "link's Gray pointer delayed, on Icarus Verilog.")
    parser.add_argument("--out", default="build/pointer_skew")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design or bench file FILE")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool call")
    args = parser.parse_args()

    start = time.monotonic()
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    # TOOLS AND SOURCES
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    cells = [kit / "sky130_fd_sc_hd" / "verilog" / name for name in ("primitives.v", "sky130_fd_sc_hd.v")]
    for cell_file in cells:
        if not cell_file.is_file():
            raise CannotRun(f"no kit cell models {cell_file}")

    design = json.loads((ROOT / "design.json").read_text())
    if design["top"] != "onyx_clu":
        raise CannotRun(f"design.json names top {design['top']}, the bench instantiates onyx_clu")
    sources = [BENCH] + design["files"]

    swaps = {}
    for swap in args.swap:
        original, _, copy = swap.partition("=")
        if original not in sources or not Path(copy).is_file():
            raise CannotRun(f"bad --swap {swap}")
        swaps[original] = str(Path(copy).resolve())
        print(f"POINTERSKEW swap {original} -> {swaps[original]}")
    sources = [swaps.get(source, source) for source in sources]

    models = [icarus_sram_model(kit, name, out) for name in SRAMS]

    # COMPILE
    vvp_file = out / "pointer_skew.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", BENCH_TOP,
                       "-o", str(vvp_file)] + sources + [str(path) for path in cells + models]
    result = run_tool(compile_command, out / "compile.log", args.timeout)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines()
                  if re.search(r"error|assert|sorry", line) and "constant selects" not in line]
        print("\n".join(errors[:20]))
        raise CannotRun(f"iverilog exited with {result.returncode}, see {out / 'compile.log'}")

    # RUN
    failed = []
    for case in CASES:
        log = out / f"run_{case}.log"
        result = run_tool(["vvp", "-n", str(vvp_file), f"+case={case}"], log, args.timeout)
        lines = [line for line in result.stdout.splitlines() if not SRAM_ACCESS.search(line)]
        for line in lines:
            if line.startswith("POINTERSKEW"):
                print(line)
        passed = result.returncode == 0 and "POINTERSKEW PASS" in lines \
            and not any(line.startswith("POINTERSKEW FAIL") for line in lines)
        if not passed:
            failed.append(f"{case} (vvp exit {result.returncode}, {log})")

    seconds = time.monotonic() - start
    if failed:
        print(f"POINTERSKEW FAIL: {', '.join(failed)} after {seconds:.1f} s")
        return 1
    print(f"POINTERSKEW PASS: cases {', '.join(CASES)} in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as reason:
        print(f"POINTERSKEW FAIL: cannot run: {reason}")
        sys.exit(2)
