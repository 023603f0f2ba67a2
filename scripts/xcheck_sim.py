#!/usr/bin/env python3
# Four-state check of the control outputs

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def run(command, log_path, what):
    with open(log_path, "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if done.returncode != 0:
        print(f"xcheck_sim: FAIL, {what} stopped, see {log_path}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="RTL files, package first")
    source.add_argument("--netlist", help="gate netlist")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty of the kit cells that the RTL instantiates")
    parser.add_argument("--cells", help="cell models for a netlist")
    parser.add_argument("--models", nargs="*", default=[], help="kit models of pads, cells and SRAM")
    parser.add_argument("--edit", help="Yosys commands applied to the RTL before it is written")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # Translate the RTL for Icarus
    # Icarus cannot read the RTL's struct patterns, so Yosys elaborates it and writes plain Verilog with its
    # registers and memories intact. Cells of the kit stay instances and keep their kit models.
    if args.rtl:
        design = os.path.join(args.build, "rtl_flat.v")
        script = os.path.join(args.build, "translate.ys")
        with open(script, "w") as handle:
            for liberty in args.liberty:
                handle.write(f"read_liberty -lib {liberty}\n")
            handle.write(f"read_slang --top butterwort_chip {' '.join(args.rtl)}\n")
            handle.write("hierarchy -top butterwort_chip\nproc\nopt_clean\n")
            if args.edit:
                with open(args.edit) as edit:
                    handle.write(edit.read())
            handle.write(f"write_verilog -noattr {design}\n")
        print(f"xcheck_sim: translating {len(args.rtl)} RTL files with Yosys", flush=True)
        if not run(["yosys", "-q", "-s", script], os.path.join(args.build, "translate.log"), "the translation"):
            return 1
        cells = []
    else:
        design = args.netlist
        cells = [args.cells] if args.cells else []

    # Compile and run in Icarus
    print(f"xcheck_sim: compiling {design} in Icarus", flush=True)
    image = os.path.join(args.build, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "xcheck_tb", *cells, *args.models, design,
               os.path.join(SCRIPTS, "spi_host.sv"), os.path.join(SCRIPTS, "xcheck_tb.sv")]
    if not run(command, os.path.join(args.build, "compile.log"), "the compilation"):
        return 1
    run_log = os.path.join(args.build, "run.log")
    print("xcheck_sim: reset, register reads, four records, 3000 core cycles", flush=True)
    if not run(["vvp", "-n", image], run_log, "the simulation"):
        return 1

    # Read the checks
    end = None
    errors = []
    with open(run_log) as log:
        for line in log:
            if line.startswith("XCHECK"):
                print(f"xcheck_sim: {line[7:].strip()}")
                match = re.match(r"XCHECK END (\d+) checks, (\d+) unknown", line)
                if match:
                    end = (int(match.group(1)), int(match.group(2)))
            elif re.match(r"(ERROR|FATAL|Error)", line):
                errors.append(line.strip())
    for error in errors[:5]:
        print(f"xcheck_sim: {error}")
    if end is None:
        print(f"xcheck_sim: FAIL, the run did not finish, see {run_log}")
        return 1
    checks, unknown = end
    if checks == 0:
        print("xcheck_sim: FAIL, no output was checked")
        return 1
    if unknown or errors:
        print(f"xcheck_sim: FAIL {unknown} of {checks} samples with an unknown control output, "
              f"{len(errors)} simulator errors")
        return 1
    print(f"xcheck_sim: PASS 0 of {checks} samples with an unknown tx_busy, tx_clk, spi_miso or tx_data after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
