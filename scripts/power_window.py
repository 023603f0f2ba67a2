#!/usr/bin/env python3
# Activity window of one bench run

import argparse
import json
import re
import sys

ENABLES = ("A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN")


def read_window(log_path, load):
    """Find the steady part of the run in the bench's own log, in ns or in clk cycles."""
    records = []
    with open(log_path) as log:
        for line in log:
            if load == "idle":
                match = re.search(r"idle: quiet from (\d+) ns to (\d+) ns", line)
                if match:
                    return ("ns", float(match.group(1)), float(match.group(2)))
            match = re.match(r"REC (\d+) [AB] [0-9a-f]{8}$", line.strip())
            if match:
                records.append(int(match.group(1)))
    if load != "idle" and len(records) >= 2:
        return ("cycle", min(records), max(records))
    raise ValueError(f"no {load} window in {log_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--log", required=True, help="the bench's output of the same run")
    parser.add_argument("--load", required=True, choices=("idle", "partial", "full"))
    parser.add_argument("--scope", default="power_trace_top.bench.dut")
    parser.add_argument("--out", required=True, help="trimmed VCD")
    parser.add_argument("--summary", required=True, help="JSON with the window and the enable duty")
    args = parser.parse_args()

    try:
        unit, first, last = read_window(args.log, args.load)
    except (OSError, ValueError) as error:
        print(f"power_window: FAIL, {error}")
        return 1
    print(f"power_window: {args.load} window from {unit} {first:.0f} to {last:.0f}", flush=True)

    # Read the header and find the clock and the macro enables
    scope = []
    clock = None
    enables = {}
    header = []
    timescale_ps = None
    source = open(args.vcd)
    for line in source:
        words = line.split()

        # Leave out the bench's real-valued variables, whose values OpenSTA's VCD reader cannot parse
        if words[:2] == ["$var", "real"]:
            continue
        header.append(line)
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if not text:
                text = next(source).strip()
                header.append(text + "\n")
            match = re.match(r"(\d+)\s*(ps|ns|fs)", text)
            timescale_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            code, name = words[3], words[4]
            path = ".".join(scope)
            if path == args.scope and name == "clk":
                clock = code
            if path.startswith(args.scope + ".") and name in ENABLES:
                enables[(path[len(args.scope) + 1:], name)] = code
        elif words[0] == "$enddefinitions":
            break
    if timescale_ps is None or clock is None or len(enables) != 40:
        print(f"power_window: FAIL, timescale {timescale_ps}, clock {clock}, {len(enables)} of 40 macro enables "
              f"found in {args.vcd}")
        return 1

    # Copy the changes inside the window and sample the enables on each rising clk edge
    # An enable is sampled as it stood before the edge, which is what the macro captures.
    values = {}
    time = 0
    edges = 0
    start_time = None
    end_time = None
    before = {}
    high = {key: 0 for key in enables}
    samples = 0
    out = open(args.out, "w")
    out.writelines(header)

    def inside(at_time, at_edges):
        if unit == "ns":
            return first * 1000.0 / timescale_ps <= at_time <= last * 1000.0 / timescale_ps
        return first <= at_edges <= last

    def open_window():
        out.write("#0\n$dumpvars\n")
        out.writelines(f"{value}\n" for value in values.values())
        out.write("$end\n")

    for line in source:
        if not line.strip():
            continue
        head = line[0]
        if head == "#":
            new_time = int(line[1:])
            if start_time is not None and not inside(new_time, edges):
                end_time = time
                break
            time = new_time
            before = {key: values.get(code) for key, code in enables.items()}
            if start_time is None and unit == "ns" and inside(time, edges):
                start_time = time
                open_window()
            elif start_time is not None:
                out.write(f"#{time - start_time}\n")
            continue
        if head in "01xzXZ":
            code = line[1:].strip()
            value = head + code
        elif head in "rR":
            continue
        elif head in "bB":
            code = line.split()[1]
            value = line.strip()
        elif head == "$":
            if start_time is not None:
                out.write(line)
            continue
        else:
            print(f"power_window: FAIL, unread VCD line: {line.strip()[:60]}")
            return 1
        if code == clock and head == "1" and values.get(clock, "0")[0] != "1":
            edges += 1
            if start_time is None and unit == "cycle" and inside(time, edges):
                start_time = time
                open_window()
            if start_time is not None and inside(time, edges):
                samples += 1
                for key in enables:
                    if (before.get(key) or "0")[0] == "1":
                        high[key] += 1
            elif start_time is not None:
                end_time = time
                break
        values[code] = value
        if start_time is not None:
            out.write(line)
    else:
        end_time = time
    source.close()
    if start_time is None or end_time is None or end_time <= start_time:
        out.close()
        print("power_window: FAIL, the window holds no activity")
        return 1
    out.write(f"#{end_time - start_time}\n")
    out.close()

    # Summarize
    worst = max(high, key=lambda key: high[key])
    summary = {
        "load": args.load,
        "start_ns": start_time * timescale_ps / 1000.0,
        "end_ns": end_time * timescale_ps / 1000.0,
        "cycles": samples,
        "enable_high_cycles": {f"{path}/{pin}": count for (path, pin), count in sorted(high.items())},
        "worst_enable": f"{worst[0]}/{worst[1]}",
        "worst_enable_high_pct": 100.0 * high[worst] / max(1, samples),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"power_window: {samples} cycles from {summary['start_ns']:.0f} ns to {summary['end_ns']:.0f} ns, "
          f"highest enable {summary['worst_enable']} high in {summary['worst_enable_high_pct']:.2f}% of them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
