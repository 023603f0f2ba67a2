#!/usr/bin/env python3
# Idle power after traffic

import argparse
import json
import os
import subprocess
import sys

from power_ratios import ENABLE_LIMIT_PCT, LIMITS, STANDARD_CELL_GROUPS, read_annotation, read_power

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# The idle run from reset is measured beside the one after traffic, so that the difference between them is shown.
# Both idle runs log their quiet window as idle.
LOADS = (("full", "workload", "full"), ("idle", "idle", "idle"), ("idle_after", "idle_after", "idle"))
LIMIT_PCT = LIMITS["idle"]


def run_bench(sim, test, build):
    """Run one bench test on the netlist and return its log and trace."""
    log = os.path.join(build, f"{test}.log")
    vcd = os.path.join(build, f"{test}.run.vcd")
    print(f"idle_after_power: running +test={test} on the netlist", flush=True)
    with open(log, "w") as handle:
        ran = subprocess.run([sim, f"+test={test}", "+period_ns=8.696", f"+vcd={vcd}"],
                             stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as handle:
        lines = [line.strip() for line in handle if not line.startswith("- ")]
    if ran.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        raise RuntimeError(f"the {test} run did not pass on the netlist, see {log}")
    if not os.path.isfile(vcd):
        raise RuntimeError(f"the {test} run wrote no trace {vcd}")
    return log, vcd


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

    # Remove the results of an earlier run, so that a step that stops leaves nothing to be read
    for load, test, _ in LOADS:
        for name in (f"{test}.log", f"{test}.run.vcd", f"{load}.vcd", f"{load}.window.json", f"{load}.power.rpt",
                     f"{load}.annotation.rpt", f"{load}.instances.txt"):
            path = os.path.join(args.build, name)
            if os.path.exists(path):
                os.remove(path)

    # Run the loads and cut their windows
    windows = {}
    for load, test, window_kind in LOADS:
        try:
            log, vcd = run_bench(args.sim, test, args.build)
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"idle_after_power: FAIL, {error}")
            return 1
        summary = os.path.join(args.build, f"{load}.window.json")
        trimmed = os.path.join(args.build, f"{load}.vcd")
        cut = subprocess.run([sys.executable, os.path.join(SCRIPTS, "power_window.py"), vcd, "--log", log,
                              "--load", window_kind, "--out", trimmed, "--summary", summary])
        if cut.returncode != 0 or not os.path.isfile(summary):
            print(f"idle_after_power: FAIL, no {load} window")
            return 1
        with open(summary) as handle:
            windows[load] = json.load(handle)
        os.remove(vcd)

    # Compute power in OpenROAD with the Tcl of the power ratios
    environment = dict(os.environ,
                       POWER_ODB=args.odb, POWER_SPEF=args.spef, POWER_SDC=args.sdc, POWER_RC=args.rc,
                       POWER_LIBERTY=" ".join(args.liberty), POWER_OUT=args.build,
                       POWER_SCOPE="power_trace_top/bench/dut",
                       POWER_VCDS=" ".join(f"{load} {os.path.join(args.build, load + '.vcd')}"
                                           for load, _, _ in LOADS))
    log = os.path.join(args.build, "power.log")
    print("idle_after_power: computing power in OpenROAD", flush=True)
    with open(log, "w") as handle:
        ran = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(args.threads),
                              os.path.join(SCRIPTS, "power_ratios.tcl")], stdout=handle, stderr=subprocess.STDOUT,
                             env=environment, timeout=3600)
    if ran.returncode != 0:
        print(f"idle_after_power: FAIL, OpenROAD stopped, see {log}")
        return 1
    try:
        power = {load: read_power(os.path.join(args.build, f"{load}.power.rpt")) for load, _, _ in LOADS}
        annotated = {load: read_annotation(os.path.join(args.build, f"{load}.annotation.rpt"))
                     for load, _, _ in LOADS}
    except (OSError, ValueError) as error:
        print(f"idle_after_power: FAIL, {error}")
        return 1

    # Tabulate standard-cell power
    cells = {load: sum(power[load][group] for group in STANDARD_CELL_GROUPS) for load, _, _ in LOADS}
    if cells["full"] <= 0.0:
        print("idle_after_power: FAIL, no full-load power")
        return 1
    print(f"{'load':11} {'window ns':>17} {'cycles':>6} {'cells mW':>9} {'clock mW':>9} {'macros mW':>10} "
          f"{'of full':>8} {'enable':>7} {'annotated':>9}")
    for load, _, _ in LOADS:
        window = windows[load]
        print(f"{load:11} {window['start_ns']:8.0f}-{window['end_ns']:<8.0f} {window['cycles']:6d} "
              f"{1e3 * cells[load]:9.3f} {1e3 * power[load]['Clock']:9.3f} {1e3 * power[load]['Macro']:10.3f} "
              f"{100.0 * cells[load] / cells['full']:7.1f}% {window['worst_enable_high_pct']:6.2f}% "
              f"{annotated[load]:8.1f}%")
    source = f"SPEF {args.spef}" if args.spef else "parasitics estimated from placement"
    print(f"idle_after_power: netlist of {args.odb}, {source}, typical corner")
    print(f"idle_after_power: idle after traffic takes {1e3 * (cells['idle_after'] - cells['idle']):.3f} mW "
          f"more than idle from reset")

    # Judge the share and the enable duty
    idle = windows["idle_after"]
    share = 100.0 * cells["idle_after"] / cells["full"]
    failures = []
    if share > LIMIT_PCT:
        failures.append(f"idle after traffic at {share:.1f}% of full load (at most {LIMIT_PCT:.0f}%)")
    if idle["worst_enable_high_pct"] > ENABLE_LIMIT_PCT:
        failures.append(f"{idle['worst_enable']} high in {idle['worst_enable_high_pct']:.2f}% of idle-after-traffic "
                        f"cycles (at most {ENABLE_LIMIT_PCT:.0f}%)")
    figures = (f"idle after traffic {1e3 * cells['idle_after']:.3f} mW, {share:.1f}% of "
               f"{1e3 * cells['full']:.2f} mW at full load, macro enables high in at most "
               f"{idle['worst_enable_high_pct']:.2f}% of {idle['cycles']} cycles from {idle['start_ns']:.0f} ns "
               f"to {idle['end_ns']:.0f} ns")
    if failures:
        print(f"idle_after_power: FAIL {figures}: {'; '.join(failures)}")
        return 1
    print(f"idle_after_power: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
