# Butterwort-HDT

Butterwort-HDT is the hit-density trigger chip of one calorimeter tower. It
receives hit records from 32 front-end chips on two 16-bit ports, filters
noisy pads, counts hits per 200 ns time bin, half-layer and threshold in
SRAM, and sends one 24-bit trigger word per bin with the tower sum over a
sliding window and the layer where a shower starts. It is built in IHP
SG13G2 at 115 MHz as one flat level with a 74-pad ring, ten two-port 512x32
SRAM macros and about 33,000 standard cells.

![Routed chip](doc/layout.png)

The picture shows the routed, sealed and filled chip of the rebuild in
`runs/012-two-corner-hold.rst`: the pad ring with each core supply pad
strapped to the core ring, the five macro rows with their Metal5 straps, the
channels between them, the east column, and the analog keep-out in the
northeast corner. It is drawn by `flow/scripts/layout_picture.py`
(`make layout-picture`).

**The design is not signed off.** The whole `signoff run` on the rebuilt
layout ends in SIGNOFF FAIL on one group: the reset's recovery check misses
by 0.797 ns at the slow corner. Setup on every data path, hold, slew,
capacitance and fanout, DRC with density and LVS pass. The partial-load
power ratio misses by 0.1 point (40.1% of full load) on the final netlist.
Every check that fails stands in `signoff/pending` or in the list below
with its figure and cause. This is not release 1.0.

The RTL was frozen at commit 9e39ab8 and changed under the freeze at commit
5d87d0b, with the power table of `runs/010-clock-rebuild.rst` as its reason:
wakes of their own for the ingest, accumulation and window gates, a close
of empty bins handled on a bank's control gate, a gate for the window
settings and a memory gate at the root of the macro clock branch. The pins
behave as before: every bench log and the pin traces of the idle, partial
and full-load runs match the previous RTL.

## Targets

Figures come from the rebuild of `runs/012-two-corner-hold.rst`: `make gds
NUM_CORES=8` from the clock tree on, on commit 48b7e5d, started again at
the ECO stage on commit b118568, then `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` on commit 3fade35 (which changes no flow input),
with the whole `signoff run` recorded in `runs/signoff.csv` and the own
checks run with `make own-scripts own-scripts-faults` on the same layout.
The stages up to detailed placement are those of
`runs/011-wakes-and-memory-gate.rst`, whose inputs did not change. Rows that
name another run come from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | `runs/012-two-corner-hold.rst` |
| Records dropped at full load | 0 | 0 | `runs/012-two-corner-hold.rst` |
| Hits per bin on one layer | at least 18.9 | 19.01 | `runs/012-two-corner-hold.rst` |
| Trigger latency, worst bin over all runs, from the bin's close | at most 32 cycles | 24 | `runs/012-two-corner-hold.rst` |
| Coverage, lines and branches | at least 90% | 97.7%, 97.1% | `runs/012-two-corner-hold.rst` |
| Mutants caught, all modules and control | 85% and 70% | **25 of 30 (83.3%)**, 17 of 20 (85%); in `signoff/pending` | `runs/012-two-corner-hold.rst` |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 at synthesis, 33,286 logic cells in sign-off's count | `runs/002-layers-cell-count.rst`, `runs/012-two-corner-hold.rst` |
| Die area | at most 8,066,000 um2 | 8,065,600 um2 (2840 um square) | `runs/012-two-corner-hold.rst` |
| Utilization | 52% at the floorplan | 52.0% at the first synthesis, 52.0% routed | `runs/001-first-placement.rst`, `runs/012-two-corner-hold.rst` |
| Keep-out | 6% of the core, northeast, no cells, no Metal1 to Metal5 | 6.00%, 0 cells, 0 Metal1 to Metal5 shapes in the final GDS (`make keepout-gds`) | `runs/012-two-corner-hold.rst` |
| Setup at slow, 0.25 ns uncertainty, 5% OCV | at least 0 | data paths +0.046 ns in `func` and `mbist`; **reset recovery -0.797 ns**, 168 of 6,412 registers, 53.25 ns in all (+0.863 typical, +1.121 fast, +16.65 in `shift`) | `runs/012-two-corner-hold.rst` |
| Hold at slow, typical and fast | at least 0 | `func` and `mbist` +0.010, +0.088, +0.052 ns; `shift` +0.103, +0.109, +0.075 ns | `runs/012-two-corner-hold.rst` |
| Slew, capacitance and fanout limits | none over | none over, every mode and corner | `runs/012-two-corner-hold.rst` |
| Macro clock lead, from the SRAM's pin timing | about 0.9 ns at slow, SRAM pins met at both corners | 0.884 ns at slow, 0.336 ns at fast (`make clock-report`); SRAM pins met, worst setup +0.163 ns at slow, worst hold +0.083 ns at fast (`make sram-timing`) | `runs/012-two-corner-hold.rst` |
| Clock pin slew at typical | at most 150 ps | 118 ps | `runs/012-two-corner-hold.rst` |
| Detailed routing | no violation, no overflow | 0 violations in sign-off's router check, no overflow at global route | `runs/012-two-corner-hold.rst` |
| Signal layers | Metal1 to Metal5 | every signal wire on Metal1 to Metal5 (`make top-layer`) | `runs/012-two-corner-hold.rst` |
| DRC with density | clean | clean, density included (3 of 3 items) | `runs/012-two-corner-hold.rst` |
| LVS, equivalence, gate-level simulation | clean | LVS, equivalence and the twelve runs on the final netlist pass | `runs/012-two-corner-hold.rst` |
| Static IR drop at the workload's power | at most 1.6% | 0.17% | `runs/012-two-corner-hold.rst` |
| IR map at 1.25 times full load, each rail fed at its six pads | at most 2% per rail | VDD 0.511%, VSS 0.424% (`runs/power/ir_map.rst`) | `runs/012-two-corner-hold.rst` |
| Core supply pads joined to the core grid | 12 of 12 | 12 of 12 (`make supply-pads`) | `runs/012-two-corner-hold.rst` |
| Idle cell power | at most 15% of full load | 14.3% of 20.04 mW | `runs/012-two-corner-hold.rst` |
| Partial-load cell power | at most 40% of full load | **40.1%** | `runs/012-two-corner-hold.rst` |
| Macro enables low at idle | at least 99% of cycles | 100% (high in 0.00% of 4,000 idle cycles) | `runs/012-two-corner-hold.rst` |
| Flops behind clock gates | at least 90% | 97.1% of 6,412 | `runs/012-two-corner-hold.rst` |
| Scan shift, eight chains | every chain shifts | 8 of 8 chains, 6,401 flops, at 40 ns, without delays and with the layout's delays at slow and fast | `runs/012-two-corner-hold.rst` |
| Memory test on the netlist | passes, and fails on a faulty SRAM | passes without delays and with the layout's delays at slow and fast; a faulty SRAM in bank 5 reads 0x0080 | `runs/012-two-corner-hold.rst` |
| No unknown control output after reset | 0 samples | 0 of 6,748 samples | `runs/012-two-corner-hold.rst` |
| TopMetal2 spacing (TM2.bR) | no violation | 0 gaps, 185 wide parts | `runs/012-two-corner-hold.rst` |
| Pad ring against the pad list | 74 pads match | 74 of 74 (`make pad-list`) | `runs/012-two-corner-hold.rst` |
| Chip-level sign-off | SIGNOFF PASS | **SIGNOFF FAIL** | `runs/012-two-corner-hold.rst` |

## Closed and open

Closed:

- Specification, interface, floorplan, pad list, integration notes and the
  review table in `doc/`, with the revised clock plan and two reviews of it
  (rows C1 to C15).
- Python reference model and Murphi models of the bank protocol and
  pipeline (`model/`); every bench log compares clean with the log checker.
- Full-size RTL of every unit with the pad ring, and unit tests; the bank's
  unit test now queues hits of the closing bin ahead of a marker.
- Self-checking chip testbench, twelve runs in about 20 s, with the locked
  figures met and the trigger latency counted from the bin's close. It now
  also raises `mbist_en` in traffic, aligns the timer during a noise scan,
  and (in `make bench` only) delays synchronizer flops by one edge. The gate
  rules of `make bench` also check that no macro enable is high at an edge
  that the memory gate stops.
- Constraints by mode, floorplan, pad ring with every core supply pad
  strapped to its ring by straps of at most 28 um, power grid, macro
  placement, scan stitching, and the placed-design checks in CI.
- The clock tree of small buffers with its chains below the gates, the
  divider's own branch, the gated macro branch, and twice the spacing on
  the clock nets that switch at idle.
- The back end from the clock tree through five ECO rounds to a sealed and
  filled GDS, rebuilt by make at 8 threads, with DRC (density included) and
  LVS clean. Hold buffers go in with the slow and fast corners loaded
  together, at the tree stage and in ECO rounds 1 and 4, and the half-rate
  clock's hold, which such a session times wrongly, in a fast-corner round
  of its own; setup on every data path and hold pass in every mode and
  corner.
- The macro lead is set from the routed SRAM pin timing (`make
  sram-timing`): 0.884 ns at the slow corner, every SRAM pin met at both
  corners.
- No pin over its slew, capacitance or fanout limit: ECO round 5 splits a
  net that stays over its limit.
- Hand-off: views (`make views`), power reports for idle, partial and full
  load by group and unit, the IR map of each rail (`runs/power/`), and scan
  and memory test simulations with the layout's delays.

Open:

- The reset's recovery check misses by 0.797 ns at the slow corner in
  `func` and `mbist` (168 of 6,412 registers, 53.25 ns in all), from the
  reset synchronizer to the divider and the registers of banks 5 and 7 and
  the window engine. Before the ECO it had +1.11 ns. ECO rounds 1 and 4 split
  a reset net over the fanout limit with `sg13g2_buf_1` cells that routing
  left at 1.2 to 1.3 ns of slew, and `repair_timing` repairs no recovery
  path. Commit 93076c8 makes every buffer larger whose slew is over 0.4 ns
  on a path within 0.3 ns of its limit, first in rounds 1, 4 and 5. Run on
  the same routed database (experiment e10 in
  `runs/012-two-corner-hold.rst`), it took setup and recovery to +0.089 ns
  in every mode and corner, with the electrical group passing, but left one
  scan path from `clk_half` into bank 3 short of hold at the slow corner
  (-0.196 ns), since no round repaired such paths there. Commit c564d69 adds
  that repair to round 5 (+0.15 ns on e10's database before round 5); the
  ECO with it has not run to a final layout.
- The partial-load power ratio misses by 0.1 point: 40.1% of 20.04 mW
  (idle 14.3%). Partial and idle power are those of
  `runs/011-wakes-and-memory-gate.rst`; full load fell by 0.12 mW with the
  receive capture chains, now sized for functional hold only. The trees
  below the unit gates switch at partial load almost as at full load (the
  accumulation unit's tree reaches all eight bank gates), and the free and
  receive trees in every load. The fix is at the tree stage: bank gates at
  the root of the accumulation branch, a gate for each macro row (review
  row C15), or twice the spacing on the trees below the unit gates. None
  was built.
- Hold at the slow corner has 10 ps to spare on a path from `clk_half`,
  whose hold no round of this run repairs at the slow or typical corner;
  from commit c564d69 round 5 repairs it at the slow corner.
- The mutant group catches 25 of 30 over all modules (83.3%, bar 85%) and
  17 of 20 in control logic. The five survivors change nothing at the
  chip's pins (`tb/MUTANTS.rst`): the count of hits ahead of a close is
  never loaded with anything but 0 from the pins (the bank's unit test now
  catches it), two flops are loaded with 0 by every edge of a reset, and
  two mutants change only power (the gate rules of `make bench` catch the
  ingest enable). `signoff/pending` lists the row.
- `routing:top_layer` is a tool row: the check counts the chip's ports,
  which are the bond pads' own TopMetal2 pins. It was tried again on this
  layout and still fails on them. `make top-layer` stands in and finds every
  signal wire on Metal1 to Metal5.
- Idle after traffic, with the timer aligned and a close every bin, is not
  measured (review row C11).
- The insertion delay is 6.7 ns at the slow corner.
- The delay-annotated simulations run in Icarus, which reads the timing
  checks of the cell models but does not evaluate them, and state-dependent
  delays are left out (`runs/010-clock-rebuild.rst` lists what was not
  annotated).
- `signoff run --release` was not run, and this is not release 1.0.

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
| `make gds` | the back end through the routed ECO to the sealed and filled GDS |
| `make clock-report` | insertion delay, skew and the macro lead at each corner |
| `make sram-timing` | setup and hold at each SRAM's pin groups at the slow and fast corners |
| `make timing-final` | routed timing in every mode at the slow and fast corners |
| `make views` | the hand-off views (GDS, LEF, netlist, pad list, SDC per mode, SPEF and Liberty per corner) |
| `make own-scripts` | the project's own checks on the final layout, and `make power-reports ir-map-pictures` copies their reports into `runs/power` |
| `make signoff` | the whole flow, `signoff run` and the own checks with their fault cases |
| `make ci` | the CI checks: model tests, lock, design, bench, coverage and mutants, flow to global placement with its checks, and the early sign-off run |

The test command is `make ci`, which `.ci/run` calls. The whole flow takes
about two and a half hours on 8 threads: about 50 min to the routed
database, 67 min for the five ECO rounds, and 20 min for finishing, seal
ring and fill. `make signoff` adds 76 min for `signoff run` and about an
hour for the own checks (`runs/012-two-corner-hold.rst`). `make clock-power` splits the clock power
by branch after `make power-ratios`, and `make timing-cts` reports the
clock tree database in every mode and corner.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | chip testbench |
| `tests/unit/` | unit testbenches |
| `tests/cases/` | fault cases of the own checks |
| `model/` | reference model and Murphi models |
| `flow/` | flow configuration, hooks and constraints |
| `signoff/` | sign-off configuration, limits and pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, pads, review |
| `runs/` | run records and the table of runs |
