# Butterwort-HDT

Butterwort-HDT is the hit-density trigger chip of one calorimeter tower. It
receives hit records from 32 front-end chips on two 16-bit ports, filters
noisy pads, counts hits per 200 ns time bin, half-layer and threshold in
SRAM, and sends one 24-bit trigger word per bin with the tower sum over a
sliding window and the layer where a shower starts. It is built in IHP
SG13G2 at 115 MHz as one flat level with a 74-pad ring, ten two-port 512x32
SRAM macros and about 32,000 standard cells.

![Routed chip](doc/layout.png)

The picture shows the first routed, sealed and filled chip (run record
`runs/004-first-routed-run.rst`): the pad ring, the five macro rows with
their Metal5 straps, the channels between them, the east column, and the
analog keep-out in the northeast corner. It is drawn by
`flow/scripts/layout_picture.py` (`make layout-picture`).

**The design is not signed off.** The RTL, the bench and the flow through a
routed GDS exist, but no whole `signoff run` has been made on a layout of
the current RTL. The table gives the state of every target and the run
that measured it.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | `runs/003-function-checks.rst` |
| Records dropped at full load | 0 | 0 | `runs/003-function-checks.rst` |
| Hits per bin on one layer | at least 18.9 | 19.00 | `runs/003-function-checks.rst` |
| Trigger latency, worst bin over all runs | at most 32 cycles | 29 (the bench counts from an edge about 4 cycles early) | `runs/003-function-checks.rst` |
| Coverage, lines and branches | at least 90% | 97.5%, 96.8% | `runs/003-function-checks.rst` |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | `runs/003-function-checks.rst` |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 at `LAYERS` = 8 | `runs/002-layers-cell-count.rst` |
| Utilization at the floorplan | 52% | 52.0% at the first synthesis, 50.9% routed | `runs/001-first-placement.rst`, `runs/004-first-routed-run.rst` |
| Keep-out | 6% of the core, northeast, no cells, no Metal1-Metal5 | 6.00%, 0 cells, 0 shapes (placed design) | `runs/001-first-placement.rst` |
| Setup at slow, 0.25 ns uncertainty, 5% OCV | >= 0 | -2.358 ns on an older RTL copy; the path is registered in the current RTL, not yet routed | `runs/004-first-routed-run.rst` |
| Hold at slow and fast | >= 0 | -0.015 to -0.194 ns, 1 to 17 endpoints | `runs/004-first-routed-run.rst` |
| Macro clock lead at slow | about 0.9 ns | 0.888 ns | `runs/004-first-routed-run.rst` |
| Detailed routing | no violation | 0 | `runs/004-first-routed-run.rst` |
| Static IR drop at the workload's power | at most 1.6% | 0.34% | `runs/004-first-routed-run.rst` |
| Idle cell power | at most 15% of full load | 8.6% (placement estimate) | `make power-ratios` on the placed design |
| Partial-load cell power | at most 40% of full load | 35.2% (placement estimate) | `make power-ratios` on the placed design |
| Macro enables low at idle | at least 99% of cycles | 100% | `make power-ratios` on the placed design |
| Flops behind clock gates | at least 90% | 96.8% | `make gate-coverage` on the placed design |
| DRC, LVS, density, gate-level simulation | clean | not run | |
| Chip-level sign-off | SIGNOFF PASS | not run on the current RTL | |

Figures marked as placement estimates come from the placed database with
estimated wires, not from extracted parasitics. The SRAM views are the
kit's Liberty at each corner.

## Closed and open

Closed:

- Specification, interface, floorplan, pad list, integration notes and the
  review table in `doc/`.
- Python reference model and Murphi models of the bank protocol and
  pipeline (`model/`). All twelve bench logs replay through the model's
  checker without a mismatch.
- Full-size RTL of every unit with the pad ring, and unit tests.
- Self-checking chip testbench, twelve runs, with the four locked figures
  met, coverage and mutants at their bars.
- Constraints by mode, floorplan, pad ring, power grid, macro placement,
  scan stitching, and the placed-design checks in CI.
- Back-end scripts from the clock tree to a sealed and filled GDS.
- The project's own checks with a fault case each (`scripts/`).

Open:

- A routed layout of the current RTL, and a whole `signoff run` on it. The
  first routed run used flow-side constraint changes that were withdrawn
  afterwards (`runs/004-first-routed-run.rst`), so the back end has to run
  again with the committed SDCs.
- Hold, recovery and electrical misses of the first routed run, the
  `[[crossing]]` entries, the port budgets read against the pin edge, and
  the pad connections that the pad cells bring above Metal5.
- DRC, LVS, density and gate-level simulation on the final GDS and netlist.
- The own checks on the final netlist and GDS (power ratios with extracted
  parasitics, IR map, TopMetal2 spacing and the keep-out in the GDS).
- On the placed design the supply straps reached the pad ring only on the
  east and west sides, so the north and south supply pads fed the core
  through the ring alone. The routed grid has not been checked for it.
- The hand-off views (LEF, Liberty, SPEF, SDC) are written by the flow's
  final stage but have no make target of their own yet.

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
| `make gds` | the back end through the sealed and filled GDS |
| `make own-scripts` | the project's own checks on the final layout |
| `make signoff` | the whole flow, `signoff run` and the own checks |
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
