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
in `runs/017-capture-chains.rst`: the pad ring with each core supply pad
strapped to the core ring, the five macro rows with their Metal5 straps, the
channels between them, the east column, and the analog keep-out in the
northeast corner. It is drawn by `flow/scripts/layout_picture.py`
(`make layout-picture`).

**The design is not signed off.** `make signoff` from a clean checkout
rebuilds the chip, and its whole `signoff run` ends in **SIGNOFF OPEN**:
27 groups pass, setup, hold, slew, capacitance, clock arrival, DRC with
density, LVS, equivalence and the gate-level runs among them, and the only
two that do not are the rows of `signoff/pending`. One is the mutant
score, 25 of 30 against a bar of 26, with five survivors that change
nothing at the chip's pins. The other is `routing:top_layer`, a tool row:
the check counts the bond pads' own TopMetal2 pins as signal wires. The
power ratios hold on the final netlist with the final parasitics: idle
12.4%, idle after traffic 13.9% and partial load 38.2% of 19.29 mW. Since
the clock-path transition limit of release 1.1 was added, the own checks of
`make signoff` also fail on that layout: 383 clock tree pins are over
0.20 ns at the slow corner.

**Release 1.0** is the hand-off of the layout of
`runs/017-capture-chains.rst`, built from commit 1312ac8 (the commits up to
439e009 change no flow input), and its record landed at commit 75decbc. The
figures of this README are that run's unless a row names another. It is
not signed off: `signoff run --release` on the same layout ends in SIGNOFF
FAIL on the same two rows, which the release bars do not let stay open,
and passes the other 28 groups, its comparison with `runs/signoff.csv`
included.

**Release 1.1**, a short clock tree with power margin (insertion delay at
most 3.5 ns, spread at most 0.6 ns, a clock-path transition limit of
0.20 ns, idle at most 12% and partial load at most 35% of full load), has
not been reached. The constraints of every mode now limit clock-path
transition to 0.20 ns, which `make clock-slew` checks at every clock tree
pin, and the tree stage can build the `clk` tree itself
(`runs/018-short-clock-tree.rst`). Three such trees were built, and two
more tried at the tree stage, one of them the tree of release 1.0 with the
same slew repair. None meets the transition limit and the power ratios
together: the trees that keep every clock tree pin under 0.20 ns at the
slow corner read 13.8% to 18.0% at idle and 39.5% to 43.7% at partial load
at the tree stage, against 10.2% and 35.1% for the tree of release 1.0
there, and the shortest tree that kept the power of release 1.0 (3.83 ns)
left 313 pins over the limit. The flow at the head of `main` therefore
keeps the tree of release 1.0 by default, and `CLOCK_TREE = rebuilt` in
`flow/backend.mk` selects the rebuilt tree. With the default, `make
signoff` fails the new transition check on the tree of release 1.0 (383
pins over at the slow corner). Release 1.0 is rebuilt from its own commit
as before: clone the repository, check out commit 439e009 (its flow inputs
are those of 1312ac8) and run `make signoff NUM_CORES=8` with an empty
build folder.

The RTL was frozen at commit 9e39ab8 and changed under the freeze three
times: twice with a power table as the reason, and once to correct the
flag that the second change added. Commit 5d87d0b
(`runs/010-clock-rebuild.rst`) gave the ingest, accumulation and window
gates wakes of their own, handled a close of empty bins on a bank's control
gate, and added a gate for the window settings and a memory gate at the
root of the macro clock branch. Commit 144283b (`runs/015-quiet-close.rst`)
adds the quiet close: a close while every bank is empty sends no marker,
and the window engine forms the empty word itself, so that after traffic
the ingest, accumulation and memory gates stay shut. It also gates the bin
timer's bins and the receive FIFO pointers on their events. The pins behave
as before, except that a record arriving in the last cycles before a quiet
close meets a sleeping merge, which the interface's bin timer section
states. Commit 7aeaebe (`runs/016-free-tree-taps.rst`) reports each bank's
occupancy from a flag whose reset value is 0, so that a simulation that
starts with the reset net low sees the quiet close too; the pins are the
same.

## Targets

Figures come from the clean rebuild of `runs/017-capture-chains.rst`:
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone of commit
1312ac8 with an empty build folder, resumed by the same command after the
session that started it ended in the ECO stage, with the whole `signoff
run` recorded in `runs/signoff.csv` and the own checks of `make signoff` on
the same layout. A second fresh clone, run without a stop beside it to the
sealed and filled GDS, gave the same databases bit for bit. Rows that name
another run come from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | `runs/017-capture-chains.rst` |
| Records dropped at full load | 0 | 0 | `runs/017-capture-chains.rst` |
| Hits per bin on one layer | at least 18.9 | 19.01 | `runs/017-capture-chains.rst` |
| Trigger latency, worst bin over all runs, from the bin's close | at most 32 cycles | 24 | `runs/017-capture-chains.rst` |
| Coverage, lines and branches | at least 90% | 97.8%, 97.3% | `runs/017-capture-chains.rst` |
| Mutants caught, all modules and control | 85% and 70% | **25 of 30 (83.3%)**, 17 of 20 (85%); in `signoff/pending` | `runs/017-capture-chains.rst` |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 at synthesis, 33,598 logic cells in sign-off's count | `runs/002-layers-cell-count.rst`, `runs/017-capture-chains.rst` |
| Die area | at most 8,066,000 um2 | 8,065,600 um2 (2840 um square) | `runs/017-capture-chains.rst` |
| Utilization | 52% at the floorplan | 52.0% at the first synthesis, 51.8% routed | `runs/001-first-placement.rst`, `runs/017-capture-chains.rst` |
| Keep-out | 6% of the core, northeast, no cells, no Metal1 to Metal5 | 6.00%, 0 cells, 0 Metal1 to Metal5 shapes in the final GDS (`make keepout-gds`) | `runs/017-capture-chains.rst` |
| Setup at slow, 0.25 ns uncertainty, 5% OCV | at least 0 | +0.169 ns in `func` and `mbist`; reset recovery +0.520 ns; +0.796 ns at typical and +1.116 ns at fast (both at `tx_data[5]`); +17.34 ns in `shift` | `runs/017-capture-chains.rst` |
| Hold at slow, typical and fast | at least 0 | `func` and `mbist` +0.200, +0.130, +0.008 ns; `shift` +0.182, +0.107, +0.008 ns | `runs/017-capture-chains.rst` |
| Slew, capacitance and fanout limits | none over | none over in any mode or corner; worst SRAM output 46.4 fF at fast against 64 fF | `runs/017-capture-chains.rst` |
| Clock arrival at port registers | within 0.5 ns of the clock's mean | `rx_clk` 0.276 ns at slow (0.761 ns in `runs/016-free-tree-taps.rst`), 0.186 ns at typical, 0.142 ns at fast | `runs/017-capture-chains.rst` |
| Insertion delay of the `clk` registers at slow | much shorter than 5.0 ns | **5.94 ns** mean (5.98 ns in `runs/016-free-tree-taps.rst`), 2.58 ns at fast | `runs/017-capture-chains.rst` |
| Macro clock lead, from the SRAM's pin timing | about 0.9 ns at slow, SRAM pins met at both corners | 0.919 ns at slow, 0.394 ns at fast (`make clock-report`); SRAM pins met, worst setup +0.169 ns at slow, worst hold +0.034 ns at fast (`make sram-timing`) | `runs/017-capture-chains.rst` |
| Clock pin slew at typical | at most 150 ps | 140 ps | `runs/017-capture-chains.rst` |
| Clock-path transition at every clock tree pin, every mode (release 1.1) | at most 0.20 ns at slow, `make clock-slew` | **not met**: 383 pins over at slow on the layout of release 1.0 (worst 1.45 ns), 202 at typical, 61 at fast | `runs/018-short-clock-tree.rst` |
| Detailed routing | no violation, no overflow | 0 violations in sign-off's router check, no overflow at global route | `runs/017-capture-chains.rst` |
| Signal layers | Metal1 to Metal5 | every signal wire on Metal1 to Metal5 (`make top-layer`) | `runs/017-capture-chains.rst` |
| DRC with density | clean | clean, density included (3 of 3 items) | `runs/017-capture-chains.rst` |
| LVS, equivalence, gate-level simulation | clean | LVS, equivalence and the twelve runs on the final netlist pass | `runs/017-capture-chains.rst` |
| Static IR drop at the workload's power | at most 1.6% | VDD 0.19%, VSS 0.14% at 39.6 mW | `runs/017-capture-chains.rst` |
| IR map at 1.25 times full load, each rail fed at its six pads | at most 2% per rail | VDD 0.702%, VSS 0.368% (`runs/power/ir_map.rst`) | `runs/017-capture-chains.rst` |
| Core supply pads joined to the core grid | 12 of 12 | 12 of 12 (`make supply-pads`) | `runs/017-capture-chains.rst` |
| Idle cell power, from reset (the bench's `idle` run) | at most 15% of full load | 12.4% of 19.29 mW | `runs/017-capture-chains.rst` |
| Idle cell power after traffic, timer aligned (`idle_after`) | at most 15% of full load | 13.9% (2.687 mW) | `runs/017-capture-chains.rst` |
| Partial-load cell power | at most 40% of full load | 38.2% (7.365 mW) | `runs/017-capture-chains.rst` |
| Macro enables low at idle | at least 99% of cycles | 100% from reset and after traffic (high in 0.00% of 4,000 cycles each) | `runs/017-capture-chains.rst` |
| Flops behind clock gates | at least 90% | 97.4% of 6,426 | `runs/017-capture-chains.rst` |
| Scan shift, eight chains | every chain shifts | 8 of 8 chains, 6,415 flops, at 40 ns, without delays and with the layout's delays at slow and fast | `runs/017-capture-chains.rst` |
| Memory test on the netlist | passes, and fails on a faulty SRAM | passes without delays and with the layout's delays at slow and fast; a faulty SRAM in bank 5 reads 0x0080 | `runs/017-capture-chains.rst` |
| No unknown control output after reset | 0 samples | 0 of 6,748 samples | `runs/017-capture-chains.rst` |
| TopMetal2 spacing (TM2.bR) | no violation | 0 gaps, 185 wide parts | `runs/017-capture-chains.rst` |
| Pad ring against the pad list | 74 pads match | 74 of 74 (`make pad-list`, run by `make views`) | `runs/017-capture-chains.rst` |
| Chip-level sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (27 groups pass; open: mutants, `routing:top_layer`) | `runs/017-capture-chains.rst` |
| Release bars (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF FAIL** on the two open rows only (mutants, `routing:top_layer`); 28 groups pass, the record comparison with `runs/signoff.csv` included | `runs/017-capture-chains.rst` |

## Closed and open

Closed:

- Specification, interface, floorplan, pad list, integration notes and the
  review table in `doc/`, with the revised clock plan and five reviews of
  it (rows C1 to C35).
- Python reference model and Murphi models of the bank protocol and
  pipeline (`model/`); every bench log compares clean with the log checker.
- Full-size RTL of every unit with the pad ring, and unit tests; the bank's
  unit test queues hits of the closing bin ahead of a marker and checks the
  occupancy flag that the bank reports to the merge on every edge.
- Self-checking chip testbench, twelve runs in the sign-off, with the locked
  figures met and the trigger latency counted from the bin's close. It also
  raises `mbist_en` in traffic, aligns the timer during a noise scan, and
  (in `make bench` only) delays synchronizer flops by one edge. The gate
  rules of `make bench` check every unit and bank gate, that no macro
  enable is high at an edge that the memory gate stops, and that a quiet
  close opens no unit gate. `make bench` adds the `quiet` run, and all
  thirteen runs pass; seven faults of the quiet close are each caught, and
  `tests/unit/run_gate_rules.sh` passes 6 of 6 on `idle`, `quiet` and
  `partial`. `idle_after` measures idle after traffic outside the bench.
- Constraints by mode, floorplan, pad ring with every core supply pad
  strapped to its ring by straps of at most 28 um, power grid, macro
  placement, scan stitching, and the placed-design checks in CI.
- The clock tree of small buffers with its chains below the gates, the
  divider's own branch and the gated macro branch. Gates on the root whose
  enables cannot spare their balancing delay, and the test inputs of the
  clock muxes, take a late net of the free registers' tree instead of a
  chain that switches in every cycle; the receive gate's tree is rebuilt
  from its sinks. Twice the spacing on the clock nets that switch at idle
  and on the trees behind the gates that open with any traffic.
- The receive tree gives the capture registers branches of their own with
  a chain that brings them to the clock's mean arrival: port skew 0.276 ns
  at slow against 0.5 ns (`runs/017-capture-chains.rst`).
- The power ratios hold on the final netlist with the final parasitics:
  idle 12.4%, idle after traffic 13.9% and partial load 38.2% of full load
  (`runs/017-capture-chains.rst`; 14.8%, 16.2% and 40.1% in
  `runs/015-quiet-close.rst`).
- The back end from RTL through five ECO rounds to a sealed and filled
  GDS, rebuilt by `make signoff` from a clean checkout at 8 threads, with
  no step done by hand; a run without a stop gives the same databases bit
  for bit. ECO round 3 repairs `shift` hold at both corners, and round 5
  sizes its new fanout buffers and splits every driver within 5% of its
  capacitance limit, SRAM outputs included and pads aside.
- Every group of the sign-off passes but the two rows of
  `signoff/pending`: setup +0.169 ns at slow, reset recovery +0.520 ns,
  hold at least +0.008 ns in every mode and corner, no slew, capacitance
  or fanout miss, DRC with density and LVS clean.
- The macro lead is set from the routed SRAM pin timing (`make
  sram-timing`), every SRAM pin met at both corners.
- The clock-path transition limit in every mode's SDC and its check,
  `make clock-slew`, which reads every clock tree pin at each corner and
  mode and fails on a database whose strongest register clock buffer is
  swapped for the smallest one (`make clock-slew-fault`).
- Hand-off: views (`make views`), power reports for idle, partial and full
  load by group and unit, the IR map of each rail (`runs/power/`), and scan
  and memory test simulations with the layout's delays.

Open:

- The mutant group catches 25 of 30 over all modules (83.3%, bar 85%) and
  17 of 20 in control logic, the same draw and survivors since
  `runs/015-quiet-close.rst`. The five survivors change nothing at the
  chip's pins (`tb/MUTANTS.rst`): the count of hits ahead of a close is
  never loaded with anything but 0 from the pins (the bank's unit test
  catches it), a memory test collar register that is not reset is loaded
  on every edge before its value can count, a window engine state bit held
  at 1 only delays the entry into the memory test by two cycles that its
  exit covers, and two mutants change only power (the gate rules of `make
  bench` catch the ingest enable). The gate rules were tried as a second bench of the
  sign-off, which the mutant check cannot build, because it writes each
  mutated design flat; the check's proof leaves three of the survivors
  undecided at its limit of 8 timeframes. `signoff/pending` lists the row,
  and `make ci` runs the group with it open.
- `routing:top_layer` is a tool row: the check counts the chip's ports,
  which are the bond pads' own TopMetal2 pins (54 nets, every one a pad's
  pin). It was tried again on this layout and still fails on them. `make
  top-layer` stands in and finds every signal wire on Metal1 to Metal5.
- The release bars cannot pass while these two rows are open: `signoff
  run --release` on the layout of release 1.0 fails on them alone.
- Hold at the fast corner has 8 ps to spare in `func`, `mbist` and
  `shift`, on the path from the window engine's `word_valid` to the
  transmitter's `pending_toggle`.
- Release 1.1 is open on every clock target (`runs/018-short-clock-tree.rst`,
  figures at the tree stage, slow corner, placement parasitics):
  - insertion delay 5.94 ns on the final layout of release 1.0 (6.70 ns at
    its tree stage); the rebuilt trees reach 3.83 to 4.42 ns at the tree
    stage, against a target of 3.5 ns on the final layout;
  - spread of the bank registers 0.87 to 1.07 ns in the rebuilt trees, and
    the free registers, the divider and the memory test sequencer farther
    out, against 0.6 ns;
  - clock-path transition: the limit of 0.20 ns is set in every mode's SDC
    and checked by `make clock-slew`; the tree of release 1.0 misses it on
    383 pins at the slow corner of its final layout (worst 1.45 ns), and
    the rebuilt tree of attempt C meets it at the tree stage;
  - idle and partial load: 12.4% and 38.2% on release 1.0 against 12% and
    35%; the rebuilt trees that meet the transition limit read 14.5% and
    40.5% at the tree stage, over the specification's 40% for partial load;
  - on the final layout of a clean build of attempt C: mean insertion
    4.22 ns, 35 clock tree pins over 0.20 ns at slow (worst 0.55 ns), idle
    16.1% and partial 42.7% of 21.75 mW, and 124 cells added by the routed
    ECO rounds (release 1.0: 488), its tree stage having repaired hold with
    1,416 buffers. Its `signoff run` ended SIGNOFF FAIL with 26 groups
    passing, setup and hold among them: `electrical` failed on the slew of
    two data pins of bank 3's SRAM (0.612 ns against 0.595 ns at slow), and
    the two rows of `signoff/pending` stayed open, `routing:top_layer`
    tried again on this layout.
  A gate per macro row (review row C15) and a gate on the test inputs of the
  clock muxes (row C27) were not built. On the default tree 36 register
  clock pins read over 150 ps of slew at the slow corner (worst 207 ps).
- The delay-annotated simulations run in Icarus, which reads the timing
  checks of the cell models but does not evaluate them, and state-dependent
  delays are left out (`runs/010-clock-rebuild.rst` lists what was not
  annotated).

## Using the repository

You need the installed tools: the `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make bench` | builds the chip testbench and runs the sign-off's twelve runs and the `quiet` run, with the gate rules |
| `make unit` | unit tests of the banks and the periphery |
| `make model-test` | tests of the Python reference model |
| `make model` | the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make gds` | the back end through the routed ECO to the sealed and filled GDS |
| `make clock-report` | insertion delay, skew and the macro lead at each corner |
| `make clock-slew` | the slew at every clock tree pin against the SDC's clock-path limit, at each corner and mode (one of the own checks) |
| `make sram-timing` | setup and hold at each SRAM's pin groups at the slow and fast corners |
| `make timing-final` | routed timing in every mode at the slow and fast corners |
| `make views` | the hand-off views (GDS, LEF, netlist, pad list, SDC per mode, SPEF and Liberty per corner) |
| `make own-scripts` | the project's own checks on the final layout, and `make power-reports ir-map-pictures` copies their reports into `runs/power` |
| `make idle-after-power` | idle power after traffic against full load on the final netlist (one of the own checks) |
| `make signoff` | the whole flow, `signoff run` and the own checks with their fault cases |
| `make ci` | the CI checks: model tests, lock, design, bench, coverage and mutants, flow to global placement with its checks, and the early sign-off run |

The test command is `make ci`, which `.ci/run` calls. The stages of `make
signoff` from a clean checkout at 8 threads took 2 h 51 min to the sealed
and filled GDS in `runs/017-capture-chains.rst`, with a second such run
beside it: 2.8 min to placement, 5.4 min for the clock tree, 7.0 min for
global route, 39.4 min for detailed route, 102 min for the five ECO rounds
and 14 min for finishing, seal ring and fill (2 h 31 min alone in
`runs/016-free-tree-taps.rst`). `signoff run` adds 49 to 73 min and the own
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
