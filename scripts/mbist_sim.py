#!/usr/bin/env python3
# Memory test on a netlist

import argparse
import os
import re
import subprocess
import sys

import sdf_sim

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", help="cell models written from Liberty, for the zero-delay run")
    parser.add_argument("--models", nargs="*", default=[], help="kit models of pads and SRAM")
    parser.add_argument("--sdf", help="the layout's delays, which run the netlist in Icarus with the kit's models")
    parser.add_argument("--corner", choices=("slow", "fast"), default="slow")
    parser.add_argument("--kit-cells", nargs="*", default=[], help="kit's primitives and cell models, with --sdf")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty of cells, pads and SRAM, with --sdf")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault-model", help="module that replaces one macro")
    parser.add_argument("--fault-instance", help="pattern of the macro instance to replace")
    args = parser.parse_args()
    if not args.sdf and not args.cells:
        parser.error("--cells is needed without --sdf")
    if args.sdf and (not args.kit_cells or not args.liberty):
        parser.error("--sdf needs --kit-cells and --liberty")
    os.makedirs(args.build, exist_ok=True)

    # Put the faulty model in place of one macro
    netlist = args.netlist
    extra = []
    wrapped = {}
    if args.fault_model:
        with open(args.fault_model) as handle:
            module = re.search(r"^module\s+(\w+)", handle.read(), flags=re.M).group(1)
        with open(args.netlist) as handle:
            text = handle.read()
        pattern = re.compile(r"^(\s*)" + MACRO + r"(\s+\\?(\S*" + args.fault_instance + r"\S*)\s)", flags=re.M)
        found = pattern.findall(text)
        text, count = pattern.subn(r"\1" + module + r"\2", text)
        if count != 1:
            print(f"mbist_sim: FAIL, {count} macros match {args.fault_instance}")
            return 1
        wrapped[found[0][2]] = MACRO
        netlist = os.path.join(args.build, "netlist_fault.v")
        with open(netlist, "w") as handle:
            handle.write(text)
        extra = [args.fault_model]
        print(f"mbist_sim: macro {args.fault_instance} replaced by {module}", flush=True)

    # Build the netlist with its testbench
    build_log = os.path.join(args.build, "build.log")
    benches = [os.path.join(SCRIPTS, "spi_host.sv"), os.path.join(SCRIPTS, "mbist_tb.sv")]
    counts = None
    if args.sdf:
        print(f"mbist_sim: preparing {netlist} and {args.sdf} for Icarus in {args.build}", flush=True)
        try:
            netlist, sdf, counts = sdf_sim.prepare(netlist, args.sdf, args.liberty, args.build, wrapped)
        except (OSError, sdf_sim.SdfError) as error:
            print(f"mbist_sim: FAIL, {error}")
            return 1
        print(f"mbist_sim: {sdf_sim.summary(counts, args.corner)}", flush=True)
        models = sdf_sim.cell_models(args.kit_cells, args.build)
        print(f"mbist_sim: building with Icarus at the {args.corner} corner", flush=True)
        binary = sdf_sim.build("mbist_tb", [*models, *args.models, *extra, netlist, *benches], args.build,
                               args.corner, build_log)
        command = ["vvp", "-n", binary, f"+sdf={sdf}"] if binary else None
    else:
        print(f"mbist_sim: building {netlist} with Verilator in {args.build}", flush=True)
        verilator = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN",
                     "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--x-initial", "unique", "-j", str(args.threads),
                     "--top-module", "mbist_tb", "-Mdir", os.path.join(args.build, "obj"), "-o", "mbist_tb",
                     args.cells, *args.models, *extra, netlist, *benches]
        with open(build_log, "w") as log:
            built = subprocess.run(verilator, stdout=log, stderr=subprocess.STDOUT)
        command = [os.path.join(args.build, "obj", "mbist_tb"), "+verilator+rand+reset+2",
                   "+verilator+seed+11"] if built.returncode == 0 else None
    if command is None:
        print(f"mbist_sim: FAIL, the build stopped, see {build_log}")
        return 1

    # Run the memory test
    run_log = os.path.join(args.build, "run.log")
    print("mbist_sim: reset, memory test, MBIST_RESULT over SPI, exit", flush=True)
    with open(run_log, "w") as log:
        ran = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=14400)
    lines = {}
    timing = None
    with open(run_log) as log:
        for line in log:
            if line.startswith("MBIST "):
                print(f"mbist_sim: {line[6:].strip()}")
                match = re.match(r"MBIST (\w+) ([0-9a-fA-F]{4})$", line.strip())
                if match:
                    lines[match.group(1)] = int(match.group(2), 16)
                elif "TIMEOUT" in line:
                    lines["TIMEOUT"] = 1
                elif line.strip() == "MBIST END":
                    lines["END"] = 1
                match = re.match(r"MBIST spi_miso changes (\S+) ns to (\S+) ns after", line)
                if match:
                    timing = (float(match.group(1)), float(match.group(2)))
    if ran.returncode != 0 or "END" not in lines or "TIMEOUT" in lines:
        print(f"mbist_sim: FAIL, the run did not finish, see {run_log}")
        return 1
    missing = [key for key in ("STATUS", "RESULT", "STATUS_AFTER") if key not in lines]
    if missing:
        print(f"mbist_sim: FAIL, no {', '.join(missing)} line in {run_log}")
        return 1

    # Check that the delays were in place
    if args.sdf:
        listing = os.path.join(args.build, "unplaced_wires.txt")
        fault, missed = sdf_sim.annotation(run_log, sdf, counts, listing)
        if fault:
            print(f"mbist_sim: FAIL, {fault}")
            return 1
        print(f"mbist_sim: Icarus placed {counts['interconnects'] - missed[0]} of {counts['interconnects']} "
              f"interconnects; the other {missed[0]}, of at most {missed[1]:.4f} ns, are listed in {listing}")
        if timing is None or timing[1] <= 0.0:
            print("mbist_sim: FAIL, spi_miso changes with the spi_sck edge, so no delay was annotated")
            return 1

    # Judge the result
    result = lines["RESULT"]
    status = lines["STATUS"]
    failing = [("noise 0", "noise 1")[bit] if bit < 2 else f"bank {bit - 2}" for bit in range(10) if result >> bit & 1]
    mode = f"with the layout's delays at the {args.corner} corner" if args.sdf else "without delays"
    if result == 0 and not status & 0x8 and lines["STATUS_AFTER"] & 0x1:
        print(f"mbist_sim: PASS MBIST_RESULT 0x{result:04x}, STATUS 0x{status:04x}, ready after the test ({mode})")
        return 0
    print(f"mbist_sim: FAIL MBIST_RESULT 0x{result:04x} ({', '.join(failing) or 'no macro'}), "
          f"STATUS 0x{status:04x}, STATUS after exit 0x{lines['STATUS_AFTER']:04x} ({mode})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
