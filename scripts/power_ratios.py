#!/usr/bin/env python3
# Idle and partial power against full load

import argparse
import json
import os
import re
import subprocess
import sys

from power_report import ReportError, write_reports

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
LOADS = (("full", "workload"), ("partial", "partial"), ("idle", "idle"))
LIMITS = {"idle": 15.0, "partial": 40.0}
ENABLE_LIMIT_PCT = 1.0
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def read_power(path):
    groups = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", line.strip())
            if match:
                groups[match.group(1)] = float(match.group(5))
    needed = STANDARD_CELL_GROUPS + ("Macro", "Pad", "Total")
    if any(group not in groups for group in needed):
        raise ValueError(f"{path} lacks a power group")
    return groups


def read_annotation(path):
    counts = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(vcd|unannotated|constant|clock|input)\s+(\d+)$", line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise ValueError(f"{path} has no annotation counts")
    return 100.0 * counts["vcd"] / max(1, sum(counts.values()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="bench built on the netlist with tracing")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rc", required=True, help="layer RC for the placement estimate")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # Run the bench's three loads on the netlist
    windows = {}
    for load, test in LOADS:
        log = os.path.join(args.build, f"{test}.log")
        vcd = os.path.join(args.build, f"{test}.run.vcd")
        print(f"power_ratios: running +test={test} on the netlist", flush=True)
        with open(log, "w") as handle:
            ran = subprocess.run([args.sim, f"+test={test}", "+period_ns=8.696", f"+vcd={vcd}"],
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
        with open(log) as handle:
            lines = [line.strip() for line in handle if not line.startswith("- ")]
        if ran.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
            print(f"power_ratios: FAIL, the {test} run did not pass on the netlist, see {log}")
            return 1

        # Cut the steady window and count the macro enables
        summary = os.path.join(args.build, f"{load}.window.json")
        trimmed = os.path.join(args.build, f"{load}.vcd")
        cut = subprocess.run([sys.executable, os.path.join(SCRIPTS, "power_window.py"), vcd, "--log", log,
                              "--load", load, "--out", trimmed, "--summary", summary])
        if cut.returncode != 0:
            print(f"power_ratios: FAIL, no {load} window")
            return 1
        with open(summary) as handle:
            windows[load] = json.load(handle)
        os.remove(vcd)

    # Compute power in OpenROAD
    environment = dict(os.environ,
                       POWER_ODB=args.odb, POWER_SPEF=args.spef, POWER_SDC=args.sdc, POWER_RC=args.rc,
                       POWER_LIBERTY=" ".join(args.liberty), POWER_OUT=args.build,
                       POWER_SCOPE="power_trace_top/bench/dut",
                       POWER_VCDS=" ".join(f"{load} {os.path.join(args.build, load + '.vcd')}" for load, _ in LOADS))
    log = os.path.join(args.build, "power.log")
    print("power_ratios: computing power in OpenROAD", flush=True)
    with open(log, "w") as handle:
        ran = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(args.threads),
                              os.path.join(SCRIPTS, "power_ratios.tcl")], stdout=handle, stderr=subprocess.STDOUT,
                             env=environment, timeout=3600)
    if ran.returncode != 0:
        print(f"power_ratios: FAIL, OpenROAD stopped, see {log}")
        return 1
    try:
        power = {load: read_power(os.path.join(args.build, f"{load}.power.rpt")) for load, _ in LOADS}
        annotated = {load: read_annotation(os.path.join(args.build, f"{load}.annotation.rpt")) for load, _ in LOADS}
    except (OSError, ValueError) as error:
        print(f"power_ratios: FAIL, {error}")
        return 1

    # Tabulate standard-cell power
    cells = {load: sum(power[load][group] for group in STANDARD_CELL_GROUPS) for load, _ in LOADS}
    print(f"{'load':8} {'window ns':>17} {'cells mW':>9} {'macros mW':>10} {'pads mW':>8} {'of full':>8} "
          f"{'annotated':>9}")
    for load, _ in LOADS:
        window = windows[load]
        share = 100.0 * cells[load] / cells["full"]
        print(f"{load:8} {window['start_ns']:8.0f}-{window['end_ns']:<8.0f} {1e3 * cells[load]:9.3f} "
              f"{1e3 * power[load]['Macro']:10.3f} {1e3 * power[load]['Pad']:8.3f} {share:7.1f}% "
              f"{annotated[load]:8.1f}%")
    source = f"SPEF {args.spef}" if args.spef else "parasitics estimated from placement"
    print(f"power_ratios: netlist of {args.odb}, {source}, typical corner")

    # Write the report of each load
    ratios = {load: 100.0 * cells[load] / cells["full"] for load in LIMITS}
    try:
        reports = write_reports(args.build, [load for load, _ in LOADS], windows, annotated, ratios, LIMITS,
                                ENABLE_LIMIT_PCT, {"odb": args.odb, "spef": args.spef, "liberty": args.liberty})
    except (OSError, ValueError, ReportError) as error:
        print(f"power_ratios: FAIL, no reports: {error}")
        return 1
    for report in reports:
        print(f"power_ratios: report in {report}")

    # Judge the ratios and the idle enable duty
    failures = []
    for load, limit in LIMITS.items():
        share = ratios[load]
        if share > limit:
            failures.append(f"{load} at {share:.1f}% of full load (at most {limit:.0f}%)")
    idle = windows["idle"]
    if idle["worst_enable_high_pct"] > ENABLE_LIMIT_PCT:
        failures.append(f"{idle['worst_enable']} high in {idle['worst_enable_high_pct']:.2f}% of idle cycles "
                        f"(at most {ENABLE_LIMIT_PCT:.0f}%)")
    figures = (f"idle {100.0 * cells['idle'] / cells['full']:.1f}%, partial "
               f"{100.0 * cells['partial'] / cells['full']:.1f}% of {1e3 * cells['full']:.2f} mW at full load, "
               f"macro enables high in at most {idle['worst_enable_high_pct']:.2f}% of {idle['cycles']} idle cycles")
    if failures:
        print(f"power_ratios: FAIL {figures}: {'; '.join(failures)}")
        return 1
    print(f"power_ratios: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
