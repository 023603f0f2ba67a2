# Butterwort-HDT

Butterwort-HDT is the hit-density trigger chip of one calorimeter tower. It
receives hit records from 32 front-end chips on two 16-bit ports, filters
noisy pads, counts hits per 200 ns time bin, half-layer and threshold in
SRAM, and sends one 24-bit trigger word per bin with the tower sum over a
sliding window and the layer where a shower starts. It is built in IHP
SG13G2 at 115 MHz as one flat level with a 74-pad ring, ten two-port 512x32
SRAM macros and about 32,000 standard cells.

![Placed chip](doc/layout.png)

The picture shows the placed chip: the pad ring, the five macro rows, the
cells in the north band, channels C1 and C2 and the east column, and the
analog keep-out in the northeast corner.

**The design is not signed off.** It has been taken through placement. The
table below gives the state of every target.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | RUN_BENCH |
| Records dropped at full load | 0 | 0 | RUN_BENCH |
| Hits per bin on one layer | at least 18.9 | 19.01 | RUN_BENCH |
| Trigger latency, worst bin over all runs | at most 32 cycles | 26 | RUN_BENCH |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 | `runs/002-layers-cell-count.rst` |
| Utilization at the floorplan | 52% | 50.6% | RUN_PLACE |
| Keep-out | 6% of the core, northeast | 6.00%, 0 cells, 0 Metal1-Metal5 shapes | RUN_PLACE |
| Setup, slow corner, `func` | WNS >= 0 | RUN_WNS | RUN_PLACE |
| Hold, slow and fast | >= 0 | not measured (no clock tree) | |
| Idle power | at most 15% of full load | not measured | |
| Partial-load power | at most 40% of full load | not measured | |
| Macro enables low at idle | at least 99% of cycles | not measured | |
| Flops behind clock gates | at least 90% | not measured | |
| Static IR drop at 1.25 x full load | at most 2% per rail | not measured | |
| Mutants caught | 26 of 30, 14 of 20 | RUN_MUT | RUN_MUTRUN |
| Coverage, lines and branches | at least 90% | passes | RUN_MUTRUN |
| Chip-level sign-off | SIGNOFF PASS | not run | |

## Closed and open

Closed:

- Specification (`doc/`), Python reference model and Murphi models of the
  bank protocol and pipeline (`model/`).
- Full-size RTL of every unit with the pad ring, unit tests.
- Self-checking chip testbench, twelve runs, with the four locked figures
  met.
- Constraints by mode, floorplan, pad ring, power grid, macro placement and
  scan stitching through placement, with the floorplan check in CI.

Open:

- Setup timing at the slow corner after placement.
- Clock trees with the macros' early branch, routing, GDS, seal ring and
  fill, and the full sign-off run.
- The project's own checks on the final netlist: scan shift, memory test
  with a faulty SRAM, power ratios, gate coverage, IR map, TopMetal2
  spacing, keep-out in the GDS.

## Using the repository

You need the installed tools: the `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make bench` | builds the chip testbench and runs its twelve runs |
| `make unit` | unit tests of the banks and the periphery |
| `make model-test` | tests of the Python reference model |
| `make model` | the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make ci` | the CI checks: model tests, lock, design, bench and mutants, flow to global placement with its checks, and the early sign-off run |

The test command is `make ci`, which `.ci/run` calls.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip testbench |
| `tests/unit/` | unit testbenches |
| `model/` | reference model and Murphi models |
| `flow/` | flow configuration, hooks and constraints |
| `signoff/` | sign-off configuration and limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, pads, review |
| `runs/` | run records |
