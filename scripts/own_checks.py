"""Run the project's own checks on the routed onyx_clu and judge them against
signoff/pending.

Each check is a command. Its exit status is 0 (pass), 1 (fail) or 2 (cannot
run, which counts as a failure). A command that judges several items prints
lines 'PASS  key: ...' or 'FAIL  key: ...', and each key is an item of its
own. An item that fails must stand in signoff/pending under its key (a key
without a colon, which sign-off leaves to the project); a row whose item
passes must be removed. Exit status 1 when either rule is broken.
"""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = "build/flow/results/sky130hd/onyx_clu/base"
FINAL = "build/flow/results/sky130hd/onyx_clu/eco/6_final.odb"
PYTHON = sys.executable


def checks(args):
    final = args.final
    spef = f"{args.parasitics}/{{corner}}.spef"
    return [
        ("scan_shift", ["scan_shift"],
         [PYTHON, "scripts/scan_shift_sim.py", "--odb", final, "--chains",
          f"{args.results}/scan_chains.json", "--out", f"{args.out}/scan_shift"]),
        ("scan_capture", ["scan_capture"],
         [PYTHON, "scripts/scan_capture_sim.py", "--odb", final, "--chains",
          f"{args.results}/scan_chains.json", "--out", f"{args.out}/scan_capture"]),
        ("fourstate", ["fourstate"],
         [PYTHON, "scripts/fourstate_sim.py", "--out", f"{args.out}/fourstate"]),
        ("pointer_skew", ["pointer_skew"],
         [PYTHON, "scripts/pointer_skew_sim.py", "--out", f"{args.out}/pointer_skew"]),
        ("clock", ["clock_tree", "clock_insertion", "clock_skew", "gated_share", "gate_enable"],
         [PYTHON, "scripts/clock_report.py", "--odb", final, "--spef", spef,
          "--corners", *args.corners]),
        ("floorplan", ["floorplan"],
         [PYTHON, "scripts/check_floorplan.py", "--results", args.results, "--odb", final,
          "--floorplan", f"{args.results}/2_1_floorplan.odb"]),
        ("bus_latency", ["bus_latency"],
         ["openroad", "-python", "-no_init", "-no_splash", "-exit", "scripts/bus_latency.py", final]),
        ("power_sources", ["power_sources"],
         ["make", "--no-print-directory", "power-sources-check"]),
    ]


def pending_keys(path):
    keys = set()
    if not path.is_file():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", default=RESULTS,
                        help="the base flow's results (floorplan and placement)")
    parser.add_argument("--final", default=FINAL,
                        help="the routed database after the ECO stage")
    parser.add_argument("--parasitics", default="build/signoff/full/parasitics",
                        help="folder of the sign-off run's extracted CORNER.spef files")
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
    parser.add_argument("--out", default="build/own")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    parser.add_argument("--only", nargs="+", help="run only these checks")
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    pending = pending_keys(args.pending)
    verdicts = {}
    for name, keys, command in checks(args):
        if args.only and name not in args.only:
            continue
        started = time.time()
        log = Path(args.out) / f"{name}.log"
        try:
            run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
            output, status = run.stdout + run.stderr, run.returncode
        except OSError as error:
            output, status = f"cannot start {command[0]}: {error}\n", 2
        log.write_text(output)
        seen = {}
        for line in output.splitlines():
            found = re.match(r"(PASS|FAIL)  (\w+): ", line)
            if found and found.group(2) in keys:
                seen[found.group(2)] = seen.get(found.group(2), True) and found.group(1) == "PASS"
        for key in keys:
            if status not in (0, 1):
                passed, why = False, f"cannot run (exit {status})"
            elif len(keys) == 1 and key not in seen:
                passed, why = status == 0, ""
            elif key not in seen:
                passed, why = False, "no verdict printed"
            else:
                passed, why = seen[key], ""
            if status == 1 and all(seen.get(item, True) for item in keys) and len(keys) > 1:
                passed, why = False, "failed without naming an item"
            verdicts[key] = (passed, why, log, time.time() - started)

    broken = 0
    for key, (passed, why, log, seconds) in verdicts.items():
        if passed and key in pending:
            state = "FAIL (pending row, but the item passes: remove the row)"
            broken += 1
        elif passed:
            state = "PASS"
        elif key in pending:
            state = "OPEN (pending)"
        else:
            state = "FAIL"
            broken += 1
        detail = f", {why}" if why else ""
        print(f"{state:<10} {key:<16} {seconds:6.0f} s{detail}  (log {log})")
    print(f"own checks: {sum(passed for passed, *_ in verdicts.values())} of {len(verdicts)} passed, "
          f"{broken} not as signoff/pending says")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
