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
in `runs/015-quiet-close.rst`: the pad ring with each core supply pad
strapped to the core ring, the five macro rows with their Metal5 straps, the
channels between them, the east column, and the analog keep-out in the
northeast corner. It is drawn by `flow/scripts/layout_picture.py`
(`make layout-picture`).

**The design is not signed off.** `make signoff` from a clean checkout
rebuilds the chip and its whole `signoff run` ends in SIGNOFF FAIL on one
group: three output pins are over their capacitance limit at the slow
corner, two of them on fanout buffers that the last ECO round added (worst
351 fF against 300 fF). Setup, hold, reset recovery, slew and fanout, DRC with
density, LVS, equivalence and the gate-level runs pass. The two open rows
are those of `signoff/pending`: the mutant score (25 of 30, under the bar
of 85%, with five survivors that change nothing at the chip's pins) and
`routing:top_layer`, a tool row. Two power ratios miss on the final
netlist: partial load draws 40.1% of 20.68 mW (limit 40%) and idle after
traffic 16.2% (limit 15%); idle from reset holds at 14.8%. This is not
release 1.0.

The RTL was frozen at commit 9e39ab8 and changed under the freeze twice,
each time with a power table as its reason. Commit 5d87d0b
(`runs/010-clock-rebuild.rst`) gave the ingest, accumulation and window
gates wakes of their own, handled a close of empty bins on a bank's control
gate, and added a gate for the window settings and a memory gate at the root
of the macro clock branch. Commit 144283b (`runs/014-clean-rebuild.rst`,
built in `runs/015-quiet-close.rst`) adds the quiet close: a close while
every bank is empty sends no marker, and the window engine forms the
empty word itself, so that after traffic
the ingest, accumulation and memory gates stay shut. It also gates the bin
timer's bins and the receive FIFO pointers on their events. The pins behave
as before, except that a record arriving in the last cycles before a quiet
close meets a sleeping merge, which the interface's bin timer section now
states.

## Targets

Figures come from the clean rebuild of `runs/015-quiet-close.rst`:
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone with an
empty build folder at commit 144283b, brought to 9c90a04 (bench and
documents only) before the sign-off ran, with the whole `signoff run`
recorded in `runs/signoff.csv` and the own checks run with `make
own-scripts own-scripts-faults` on the same layout. Rows that name another
run come from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | `runs/015-quiet-close.rst` |
| Records dropped at full load | 0 | 0 | `runs/015-quiet-close.rst` |
| Hits per bin on one layer | at least 18.9 | 19.01 | `runs/015-quiet-close.rst` |
| Trigger latency, worst bin over all runs, from the bin's close | at most 32 cycles | 24 | `runs/015-quiet-close.rst` |
| Coverage, lines and branches | at least 90% | 97.8%, 97.3% | `runs/015-quiet-close.rst` |
| Mutants caught, all modules and control | 85% and 70% | **25 of 30 (83.3%)**, 17 of 20 (85%); in `signoff/pending` | `runs/015-quiet-close.rst` |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 at synthesis, 33,477 logic cells in sign-off's count | `runs/002-layers-cell-count.rst`, `runs/015-quiet-close.rst` |
| Die area | at most 8,066,000 um2 | 8,065,600 um2 (2840 um square) | `runs/015-quiet-close.rst` |
| Utilization | 52% at the floorplan | 52.0% at the first synthesis, 52.1% routed | `runs/001-first-placement.rst`, `runs/015-quiet-close.rst` |
| Keep-out | 6% of the core, northeast, no cells, no Metal1 to Metal5 | 6.00%, 0 cells, 0 Metal1 to Metal5 shapes in the final GDS (`make keepout-gds`) | `runs/015-quiet-close.rst` |
| Setup at slow, 0.25 ns uncertainty, 5% OCV | at least 0 | +0.046 ns in `func` and `mbist`; reset recovery +0.555 ns; +0.955 ns at typical, +1.182 ns at fast; +16.27 ns in `shift` | `runs/015-quiet-close.rst` |
| Hold at slow, typical and fast | at least 0 | `func` and `mbist` +0.065, +0.118, +0.072 ns; `shift` +0.161, +0.118, +0.035 ns | `runs/015-quiet-close.rst` |
| Slew, capacitance and fanout limits | none over | **3 pins over their capacitance limit** at slow and 1 at typical, in every mode (fanout12094/X 351.4 fF and fanout12099/X 322.8 fF against 300 fF, `cfg_noise_limit[0]` 602.3 fF against 600 fF); no slew or fanout miss | `runs/015-quiet-close.rst` |
| Macro clock lead, from the SRAM's pin timing | about 0.9 ns at slow, SRAM pins met at both corners | 0.992 ns at slow, 0.377 ns at fast (`make clock-report`); SRAM pins met, worst setup +0.263 ns at slow, worst hold +0.089 ns at fast (`make sram-timing`) | `runs/015-quiet-close.rst` |
| Clock pin slew at typical | at most 150 ps | 126 ps | `runs/015-quiet-close.rst` |
| Detailed routing | no violation, no overflow | 0 violations in sign-off's router check, no overflow at global route | `runs/015-quiet-close.rst` |
| Signal layers | Metal1 to Metal5 | every signal wire on Metal1 to Metal5 (`make top-layer`) | `runs/015-quiet-close.rst` |
| DRC with density | clean | clean, density included (3 of 3 items) | `runs/015-quiet-close.rst` |
| LVS, equivalence, gate-level simulation | clean | LVS, equivalence and the twelve runs on the final netlist pass | `runs/015-quiet-close.rst` |
| Static IR drop at the workload's power | at most 1.6% | 0.18% at 40.7 mW | `runs/015-quiet-close.rst` |
| IR map at 1.25 times full load, each rail fed at its six pads | at most 2% per rail | VDD 0.462%, VSS 0.470% (`runs/power/ir_map.rst`) | `runs/015-quiet-close.rst` |
| Core supply pads joined to the core grid | 12 of 12 | 12 of 12 (`make supply-pads`) | `runs/015-quiet-close.rst` |
| Idle cell power, from reset (the bench's `idle` run) | at most 15% of full load | 14.8% of 20.68 mW | `runs/015-quiet-close.rst` |
| Idle cell power after traffic, timer aligned (`idle_after`) | at most 15% of full load | **16.2%** (3.355 mW; 23.7% in `runs/014-clean-rebuild.rst`) | `runs/015-quiet-close.rst` |
| Partial-load cell power | at most 40% of full load | **40.1%** (8.296 mW) | `runs/015-quiet-close.rst` |
| Macro enables low at idle | at least 99% of cycles | 100% from reset and after traffic (high in 0.00% of 4,000 cycles each) | `runs/015-quiet-close.rst` |
| Flops behind clock gates | at least 90% | 97.4% of 6,426 | `runs/015-quiet-close.rst` |
| Scan shift, eight chains | every chain shifts | 8 of 8 chains, 6,415 flops, at 40 ns, without delays and with the layout's delays at slow and fast | `runs/015-quiet-close.rst` |
| Memory test on the netlist | passes, and fails on a faulty SRAM | passes without delays and with the layout's delays at slow and fast; a faulty SRAM in bank 5 reads 0x0080 | `runs/015-quiet-close.rst` |
| No unknown control output after reset | 0 samples | 0 of 6,748 samples | `runs/015-quiet-close.rst` |
| TopMetal2 spacing (TM2.bR) | no violation | 0 gaps, 185 wide parts | `runs/015-quiet-close.rst` |
| Pad ring against the pad list | 74 pads match | 74 of 74 (`make pad-list`) | `runs/015-quiet-close.rst` |
| Chip-level sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (electrical; open: mutants, `routing:top_layer`) | `runs/015-quiet-close.rst` |
| Release bars (`signoff run --release`) | SIGNOFF PASS | not run on this layout, whose recorded run fails; **SIGNOFF FAIL** on the layout of `runs/014-clean-rebuild.rst` | `runs/014-clean-rebuild.rst` |

## Closed and open

Closed:

- Specification, interface, floorplan, pad list, integration notes and the
  review table in `doc/`, with the revised clock plan and three reviews of
  it (rows C1 to C22).
- Python reference model and Murphi models of the bank protocol and
  pipeline (`model/`); every bench log compares clean with the log checker.
- Full-size RTL of every unit with the pad ring, and unit tests; the bank's
  unit test queues hits of the closing bin ahead of a marker and checks the
  flag that the bank reports to the merge.
- Self-checking chip testbench, twelve runs in the sign-off, with the locked
  figures met and the trigger latency counted from the bin's close. It also
  raises `mbist_en` in traffic, aligns the timer during a noise scan, and
  (in `make bench` only) delays synchronizer flops by one edge. The gate
  rules of `make bench` check every unit and bank gate, that no macro
  enable is high at an edge that the memory gate stops, and that a quiet
  close opens no unit gate. `make bench` adds the `quiet` run (records at
  every phase of a quiet bin, restarts, memory tests, settings writes and
  resets around quiet closes); seven faults of the quiet close are each
  caught. `idle_after` measures idle after traffic outside the bench.
- Constraints by mode, floorplan, pad ring with every core supply pad
  strapped to its ring by straps of at most 28 um, power grid, macro
  placement, scan stitching, and the placed-design checks in CI.
- The clock tree of small buffers with its chains below the gates, the
  divider's own branch and the gated macro branch. Twice the spacing on the
  clock nets that switch at idle and on the trees behind the gates that
  open with any traffic (448 nets).
- The back end from RTL through five ECO rounds to a sealed and filled
  GDS, rebuilt by `make signoff` from a clean checkout at 8 threads in
  2 h 43 min to the GDS, with no step done by hand.
- Timing closes in every mode and corner: setup +0.046 ns and recovery
  +0.555 ns at slow, hold at least +0.035 ns. ECO round 5 drives the slow
  nets of paths near their limit from a buffer, found on the extracted
  wires before its setup repair. Hold buffers go in with the slow and fast
  corners loaded together; the half-rate clock's hold is repaired at each
  corner alone.
- The macro lead is set from the routed SRAM pin timing (`make
  sram-timing`), every SRAM pin met at both corners.
- Idle after traffic no longer wakes the ingest, accumulation and memory
  gates: it takes 0.285 mW more than idle from reset, against 1.853 mW in
  `runs/014-clean-rebuild.rst`, and the macro pins draw 0.003 mW instead of
  1.123 mW.
- Hand-off: views (`make views`), power reports for idle, partial and full
  load by group and unit, the IR map of each rail (`runs/power/`), and scan
  and memory test simulations with the layout's delays.

Open:

- Capacitance: three pins at slow and one at typical are over their limit
  in every mode: two `sg13g2_buf_1` fanout buffers that round 5's
  `repair_design` inserted after the round had checked capacitance on its
  own extraction, and one register output (`cfg_noise_limit[0]`, 602 fF
  against 600 fF) that the round's rerouting pushed over. A trial of round
  5 with every new buffer of `repair_design` sized to `sg13g2_buf_4`
  cleared the two buffers but left the register output at its limit
  (`runs/015-quiet-close.rst`); the round's split also needs a margin. Not
  built, and not in `signoff/pending`: it fails the run.
- Partial load misses its limit (40.1% of 20.68 mW) and idle after traffic
  misses the idle limit (16.2%); idle from reset has 0.2 point to spare.
  Every load rose against `runs/014-clean-rebuild.rst` (idle from reset by
  0.20 mW, partial by 0.37 mW): the clock balance put 32 delay cells ahead
  of the four new event gates on the free clock (the quiet count's, the bin
  gate and both FIFO read pointer gates), on nets that switch in every
  cycle, because their enables cannot spare the delay below the gate. The
  root trunk's delay cells went from 15 to 54 (0.080 to 0.283 mW at idle).
  Next: keep those small groups out of the balance, or move the quiet count
  onto the timer's phase gate and take the two read pointer gates and the
  bin gate out again. A gate per macro row (review row C15) was not built.
- `make bench` fails four of its thirteen runs at their end (`partial`,
  `one_layer`, `records`, `spi`) on the gate rule that a close must be quiet
  when every bank is clear. The bench starts with the reset net low, and a
  bank that never takes a hit never sets its `flags_clear` flop, whose
  reset value of 1 only the asynchronous reset gives, so those closes send
  a marker. Pins and silicon are unaffected. The fix, a flag of the
  opposite sense with reset value 0, is not built.
- The mutant group catches 25 of 30 over all modules (83.3%, bar 85%) and
  17 of 20 in control logic, the same draw and survivors on the quiet close
  RTL. The five survivors change nothing at the chip's pins
  (`tb/MUTANTS.rst`): the count of hits ahead of a close is never loaded
  with anything but 0 from the pins (the bank's unit test catches it), two
  flops are loaded with 0 by every edge of a reset, and two mutants change
  only power (the gate rules of `make bench` catch the ingest enable).
  `signoff/pending` lists the row.
- `routing:top_layer` is a tool row: the check counts the chip's ports,
  which are the bond pads' own TopMetal2 pins. It was tried again on this
  layout and still fails on them. `make top-layer` stands in and finds every
  signal wire on Metal1 to Metal5.
- The insertion delay is 6.9 ns at the slow corner.
- The delay-annotated simulations run in Icarus, which reads the timing
  checks of the cell models but does not evaluate them, and state-dependent
  delays are left out (`runs/010-clock-rebuild.rst` lists what was not
  annotated).
- Release 1.0 is not named. The recorded run fails, so `signoff run
  --release` was not run on this layout. The chip is not signed off, and
  two power ratios miss their limits.

## Using the repository

You need the installed tools: the `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make bench` | builds the chip testbench and runs its twelve runs and the `quiet` run, with the gate rules |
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
| `make idle-after-power` | idle power after traffic against full load on the final netlist (one of the own checks) |
| `make signoff` | the whole flow, `signoff run` and the own checks with their fault cases |
| `make ci` | the CI checks: model tests, lock, design, bench, coverage and mutants, flow to global placement with its checks, and the early sign-off run |

The test command is `make ci`, which `.ci/run` calls. `make signoff` from a
clean checkout at 8 threads took 2 h 43 min to the sealed and filled GDS
in `runs/015-quiet-close.rst`: 3.5 min to placement, 7 min for the clock
tree, 7.5 min for global route, 34.5 min for detailed route, 96 min for the
five ECO rounds and 15 min for finishing, seal ring and fill (3 h 20 min in
`runs/014-clean-rebuild.rst`). `signoff run` adds 49 to 73 min and the own
checks about an hour, or less beside it. `make clock-power` splits the clock power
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
