# Butterwort-HDT

Butterwort-HDT is the hit-density trigger chip of one calorimeter tower. It
receives hit records from 32 front-end chips on two 16-bit ports, filters
noisy pads, counts hits per 200 ns time bin, half-layer and threshold in
SRAM, and sends one 24-bit trigger word per bin with the tower sum over a
sliding window and the layer where a shower starts. It is built in IHP
SG13G2 at 115 MHz as one flat level with a 74-pad ring, ten two-port 512x32
SRAM macros and about 33,000 standard cells.

![Routed chip](doc/layout.png)

The picture shows the routed, sealed and filled chip of the clean rebuild
in `runs/014-clean-rebuild.rst`: the pad ring with each core supply pad
strapped to the core ring, the five macro rows with their Metal5 straps, the
channels between them, the east column, and the analog keep-out in the
northeast corner. It is drawn by `flow/scripts/layout_picture.py`
(`make layout-picture`).

**The design is not signed off.** `make signoff` from a clean checkout
rebuilds the chip and its whole `signoff run` ends in SIGNOFF OPEN. Setup,
hold, reset recovery, slew, capacitance and fanout, DRC with density, LVS,
equivalence and the gate-level runs pass. The two open rows are those of
`signoff/pending`: the mutant score (25 of 30, under the bar of 85%, with
five survivors that change nothing at the chip's pins) and
`routing:top_layer`, a tool row. The power ratios hold on the final
netlist for the bench's idle run, which starts from reset (idle 14.4%,
partial 39.8% of 19.90 mW), but idle after traffic, with the bin timer
aligned, draws 23.7% of full load and misses the 15% limit of the
requirements (`make idle-after-power`). This is not release 1.0.

The RTL was frozen at commit 9e39ab8 and changed under the freeze at commit
5d87d0b, with the power table of `runs/010-clock-rebuild.rst` as its reason:
wakes of their own for the ingest, accumulation and window gates, a close
of empty bins handled on a bank's control gate, a gate for the window
settings and a memory gate at the root of the macro clock branch. The pins
behave as before: every bench log and the pin traces of the idle, partial
and full-load runs match the previous RTL.

## Targets

Figures come from the clean rebuild of `runs/014-clean-rebuild.rst`:
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone with an
empty build folder, at commit 162f5fa for every stage that read a changed
file, with the whole `signoff run` recorded in `runs/signoff.csv` and the
own checks run with `make own-scripts own-scripts-faults` on the same
layout. Rows that name another run come from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | `runs/014-clean-rebuild.rst` |
| Records dropped at full load | 0 | 0 | `runs/014-clean-rebuild.rst` |
| Hits per bin on one layer | at least 18.9 | 19.01 | `runs/014-clean-rebuild.rst` |
| Trigger latency, worst bin over all runs, from the bin's close | at most 32 cycles | 24 | `runs/014-clean-rebuild.rst` |
| Coverage, lines and branches | at least 90% | 97.7%, 97.1% | `runs/014-clean-rebuild.rst` |
| Mutants caught, all modules and control | 85% and 70% | **25 of 30 (83.3%)**, 17 of 20 (85%); in `signoff/pending` | `runs/014-clean-rebuild.rst` |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 at synthesis, 33,286 logic cells in sign-off's count | `runs/002-layers-cell-count.rst`, `runs/014-clean-rebuild.rst` |
| Die area | at most 8,066,000 um2 | 8,065,600 um2 (2840 um square) | `runs/014-clean-rebuild.rst` |
| Utilization | 52% at the floorplan | 52.0% at the first synthesis, 51.9% routed | `runs/001-first-placement.rst`, `runs/014-clean-rebuild.rst` |
| Keep-out | 6% of the core, northeast, no cells, no Metal1 to Metal5 | 6.00%, 0 cells, 0 Metal1 to Metal5 shapes in the final GDS (`make keepout-gds`) | `runs/014-clean-rebuild.rst` |
| Setup at slow, 0.25 ns uncertainty, 5% OCV | at least 0 | +0.147 ns in `func` and `mbist`; reset recovery +1.014 ns; +0.865 ns at typical, +1.122 ns at fast; +16.43 ns in `shift` | `runs/014-clean-rebuild.rst` |
| Hold at slow, typical and fast | at least 0 | `func` and `mbist` +0.092, +0.131, +0.083 ns; `shift` +0.219, +0.145, +0.076 ns | `runs/014-clean-rebuild.rst` |
| Slew, capacitance and fanout limits | none over | none over, every mode and corner | `runs/014-clean-rebuild.rst` |
| Macro clock lead, from the SRAM's pin timing | about 0.9 ns at slow, SRAM pins met at both corners | 0.907 ns at slow, 0.355 ns at fast (`make clock-report`); SRAM pins met, worst setup +0.174 ns at slow, worst hold +0.089 ns at fast (`make sram-timing`) | `runs/014-clean-rebuild.rst` |
| Clock pin slew at typical | at most 150 ps | 111 ps | `runs/014-clean-rebuild.rst` |
| Detailed routing | no violation, no overflow | 0 violations in sign-off's router check, no overflow at global route | `runs/014-clean-rebuild.rst` |
| Signal layers | Metal1 to Metal5 | every signal wire on Metal1 to Metal5 (`make top-layer`) | `runs/014-clean-rebuild.rst` |
| DRC with density | clean | clean, density included (3 of 3 items) | `runs/014-clean-rebuild.rst` |
| LVS, equivalence, gate-level simulation | clean | LVS, equivalence and the twelve runs on the final netlist pass | `runs/014-clean-rebuild.rst` |
| Static IR drop at the workload's power | at most 1.6% | 0.16% at 43.2 mW | `runs/014-clean-rebuild.rst` |
| IR map at 1.25 times full load, each rail fed at its six pads | at most 2% per rail | VDD 0.518%, VSS 0.437% (`runs/power/ir_map.rst`) | `runs/014-clean-rebuild.rst` |
| Core supply pads joined to the core grid | 12 of 12 | 12 of 12 (`make supply-pads`) | `runs/014-clean-rebuild.rst` |
| Idle cell power, from reset (the bench's `idle` run) | at most 15% of full load | 14.4% of 19.90 mW | `runs/014-clean-rebuild.rst` |
| Idle cell power after traffic, timer aligned (`idle_after`) | at most 15% of full load | **23.7%** (4.722 mW) | `runs/014-clean-rebuild.rst` |
| Partial-load cell power | at most 40% of full load | 39.8% | `runs/014-clean-rebuild.rst` |
| Macro enables low at idle | at least 99% of cycles | 100% from reset and after traffic (high in 0.00% of 4,000 cycles each) | `runs/014-clean-rebuild.rst` |
| Flops behind clock gates | at least 90% | 97.1% of 6,412 | `runs/014-clean-rebuild.rst` |
| Scan shift, eight chains | every chain shifts | 8 of 8 chains, 6,401 flops, at 40 ns, without delays and with the layout's delays at slow and fast | `runs/014-clean-rebuild.rst` |
| Memory test on the netlist | passes, and fails on a faulty SRAM | passes without delays and with the layout's delays at slow and fast; a faulty SRAM in bank 5 reads 0x0080 | `runs/014-clean-rebuild.rst` |
| No unknown control output after reset | 0 samples | 0 of 6,748 samples | `runs/014-clean-rebuild.rst` |
| TopMetal2 spacing (TM2.bR) | no violation | 0 gaps, 185 wide parts | `runs/014-clean-rebuild.rst` |
| Pad ring against the pad list | 74 pads match | 74 of 74 (`make pad-list`) | `runs/014-clean-rebuild.rst` |
| Chip-level sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (mutants, `routing:top_layer`) | `runs/014-clean-rebuild.rst` |
| Release bars (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF FAIL** (mutants, `routing:top_layer`, record) | `runs/014-clean-rebuild.rst` |

## Closed and open

Closed:

- Specification, interface, floorplan, pad list, integration notes and the
  review table in `doc/`, with the revised clock plan and two reviews of it
  (rows C1 to C15).
- Python reference model and Murphi models of the bank protocol and
  pipeline (`model/`); every bench log compares clean with the log checker.
- Full-size RTL of every unit with the pad ring, and unit tests; the bank's
  unit test queues hits of the closing bin ahead of a marker.
- Self-checking chip testbench, twelve runs in about 20 s, with the locked
  figures met and the trigger latency counted from the bin's close. It also
  raises `mbist_en` in traffic, aligns the timer during a noise scan, and
  (in `make bench` only) delays synchronizer flops by one edge. The gate
  rules of `make bench` also check that no macro enable is high at an edge
  that the memory gate stops. A thirteenth run, `idle_after`, measures idle
  after traffic outside the bench and the sign-off.
- Constraints by mode, floorplan, pad ring with every core supply pad
  strapped to its ring by straps of at most 28 um, power grid, macro
  placement, scan stitching, and the placed-design checks in CI.
- The clock tree of small buffers with its chains below the gates, the
  divider's own branch and the gated macro branch. Twice the spacing on the
  clock nets that switch at idle and on the trees behind the gates that
  open with any traffic (367 nets).
- The back end from RTL through five ECO rounds to a sealed and filled
  GDS, rebuilt by `make signoff` from a clean checkout at 8 threads in
  3 h 20 min to the GDS, with no step done by hand and the earlier builds
  repeated bit for bit where their inputs were the same.
- Timing closes in every mode and corner: setup +0.147 ns and recovery
  +1.014 ns at slow, hold at least +0.076 ns. ECO round 5 drives the slow
  nets of paths near their limit from a buffer, found on the extracted
  wires before its setup repair (commits 0b52b28 and 162f5fa). Hold buffers
  go in with the slow and fast corners loaded together; the half-rate
  clock's hold, which such a session times wrongly, is repaired at each
  corner alone. Buffers whose slew is over 0.4 ns on a path within 0.3 ns of
  its limit are made larger first, which closed reset recovery.
- The macro lead is set from the routed SRAM pin timing (`make
  sram-timing`), every SRAM pin met at both corners.
- No pin over its slew, capacitance or fanout limit: ECO round 5 splits a
  net that stays over its limit.
- The power ratios of the bench's idle run (from reset) and partial load
  hold on the final netlist: 14.4% and 39.8% of 19.90 mW.
- Hand-off: views (`make views`), power reports for idle, partial and full
  load by group and unit, the IR map of each rail (`runs/power/`), and scan
  and memory test simulations with the layout's delays.

Open:

- Idle after traffic misses the idle limit: 4.722 mW, 23.7% of full load
  (`make idle-after-power`, `runs/014-clean-rebuild.rst`). With the bin
  timer aligned, every close opens the ingest, accumulation, memory and
  window gates and the transmitter for a word of an empty bin, which adds
  1.85 mW; only 0.12 mW fits under the limit. The fix is an RTL change
  (review row C11): skip the marker of a close while every bank is empty
  and let the window engine send the empty word without waking the units,
  gate the bin timer's bin registers and the receive FIFO pointers. It was
  not built. `make idle-after-power` is one of the own checks of `make
  signoff`, which therefore ends with a failure until the fix is in.
- The mutant group catches 25 of 30 over all modules (83.3%, bar 85%) and
  17 of 20 in control logic. The five survivors change nothing at the
  chip's pins (`tb/MUTANTS.rst`): the count of hits ahead of a close is
  never loaded with anything but 0 from the pins (the bank's unit test
  catches it), two flops are loaded with 0 by every edge of a reset, and
  two mutants change only power (the gate rules of `make bench` catch the
  ingest enable). `signoff/pending` lists the row.
- `routing:top_layer` is a tool row: the check counts the chip's ports,
  which are the bond pads' own TopMetal2 pins. It was tried again on this
  layout and still fails on them. `make top-layer` stands in and finds every
  signal wire on Metal1 to Metal5.
- The partial ratio has 0.2 point to spare and idle from reset 0.6 point.
  The trees behind the memory and ingest gates run in every cycle of
  traffic; a gate per macro row (review row C15) was not built.
- The insertion delay is 6.7 ns at the slow corner.
- The delay-annotated simulations run in Icarus, which reads the timing
  checks of the cell models but does not evaluate them, and state-dependent
  delays are left out (`runs/010-clock-rebuild.rst` lists what was not
  annotated).
- Release 1.0 is not named. `signoff run --release` on the same layout,
  beside the recorded run, ends in SIGNOFF FAIL: the release bars fail
  both open rows, and its record item compared the run with the figures
  that `runs/signoff.csv` held before the recorded run rewrote it
  (setup -0.201 ns against +0.147 ns). Every other group passed, DRC
  included. The chip is not signed off, and idle after traffic misses its
  limit.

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
| `make idle-after-power` | idle power after traffic against full load on the final netlist (outside `make signoff`) |
| `make signoff` | the whole flow, `signoff run` and the own checks with their fault cases |
| `make ci` | the CI checks: model tests, lock, design, bench, coverage and mutants, flow to global placement with its checks, and the early sign-off run |

The test command is `make ci`, which `.ci/run` calls. `make signoff` from a
clean checkout at 8 threads takes about 3 h 20 min to the sealed and filled
GDS: 4 min to placement, 8.5 min for the clock tree, 8 min for global
route, 48 min for detailed route, 111 min for the five ECO rounds and
20 min for finishing, seal ring and fill. `signoff run` adds 73 min
and the own checks about an hour, or less beside it
(`runs/014-clean-rebuild.rst`). `make clock-power` splits the clock power
by branch after `make power-ratios`, `make idle-after-power` measures idle
after traffic and `make idle-after-clock-power` splits it by branch, and
`make timing-cts` reports the clock tree database in every mode and corner.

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
