# Butterwort-HDT

Butterwort-HDT is the hit-density trigger chip of one calorimeter tower. It
receives hit records from 32 front-end chips on two 16-bit ports, filters
noisy pads, counts hits per 200 ns time bin, half-layer and threshold in
SRAM, and sends one 24-bit trigger word per bin with the tower sum over a
sliding window and the layer where a shower starts. It is built in IHP
SG13G2 at 115 MHz as one flat level with a 74-pad ring, ten two-port 512x32
SRAM macros and about 33,000 standard cells.

![Routed chip](doc/layout.png)

The picture shows the routed, sealed and filled chip of release 1.1
(`runs/019-release-1-1.rst`, drawn from the final GDS of the clean build
of commit 60e8514): the pad ring with each core supply pad strapped to the
core ring, the five macro rows with their Metal5 straps, the channels
between them, the east column, and the analog keep-out in the northeast
corner. It is drawn by `flow/scripts/layout_picture.py` (`make
layout-picture`).

**The design is not signed off.** `make signoff` from a clean checkout
rebuilds the chip, and its whole `signoff run` ends in **SIGNOFF OPEN**:
27 groups pass, setup, hold, slew, capacitance, clock arrival, DRC
with density, LVS, equivalence and the gate-level runs among them, and the
only two that do not are the rows of `signoff/pending`. The electrical
group passes there without judging the SDC's clock-path limit of 0.20 ns,
which all nine of its slew items, one for each mode and corner, break:
they are listed under Known issues below. One is the mutant
score, 25 of 30 against a bar of 26, with five survivors that change
nothing at the chip's pins. The other is `routing:top_layer`, a tool row:
the check counts the bond pads' own TopMetal2 pins as signal wires. The
power ratios hold on the final netlist with the final parasitics: idle
12.4%, idle after traffic 14.0% and partial load 37.8% of
19.56 mW. Of the own checks of `make signoff`, the clock-path transition
check fails: 125 clock tree pins are over 0.20 ns at the slow corner,
so `make signoff` exits with an error.

**Release 1.1** is the hand-off of the layout of
`runs/019-release-1-1.rst`, built by a clean `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` of commit 60e8514, whose `runs/signoff.csv`,
power reports, IR map and layout picture landed with its run record. Its
hand-off views and the integration notes' timing at the pins come from
`make views` on a rebuild of the same commit by `make gds`
(`runs/020-release-1-1-views.rst`), whose `signoff run --release` read
every recorded figure again (record 19 of 19). The figures of this README are that run's unless a row names
another. Its `clk` tree is built by the tree stage itself: a trunk to a
hub, the gates beside their parents, and buffers sized by how often their
tree switches. Against release 1.0 the mean insertion delay of the `clk`
registers falls from 5.94 ns to 3.56 ns (`make clock-report`) at the slow corner, the routed
ECO rounds add 138 cells instead of 488, and the build reaches the
sealed and filled GDS in 1 h 49 min instead of 2 h 51 min. Of the targets
that release 1.1 added, two are met (the routed ECO cells with hold
repaired at the tree stage, and a clock-path limit set, derived and
checked) and five are missed and listed below with their best figures;
every target of release 1.0 still holds. `signoff run --release` on the same
layout ends in SIGNOFF FAIL on the two rows of `signoff/pending`, which the
release bars do not let stay open.

**Release 1.0** is the hand-off of the layout of
`runs/017-capture-chains.rst`, built from commit 1312ac8 (the commits up to
439e009 change no flow input), and its record landed at commit 75decbc. It
ended in SIGNOFF OPEN on the same two rows, with the power ratios at 12.4%,
13.9% and 38.2%. It is rebuilt from its own commit: clone the repository,
check out commit 439e009 and run `make signoff NUM_CORES=8` with an empty
build folder. Its tree is also selected at later commits by `CLOCK_TREE =
release-1.0` in `flow/backend.mk`, with the ECO rounds of the later commit.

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

Figures come from the clean build of release 1.1 in
`runs/019-release-1-1.rst`: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`
in a fresh clone of commit 60e8514 with an empty build folder, with the
whole `signoff run` recorded in `runs/signoff.csv` and the own checks of
`make signoff` on the same layout. Rows that name another run come from it;
release 1.0's figures are in `runs/017-capture-chains.rst`, and the clock
figures of both releases side by side in `runs/019-release-1-1.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | `runs/019-release-1-1.rst` |
| Records dropped at full load | 0 | 0 | `runs/019-release-1-1.rst` |
| Hits per bin on one layer | at least 18.9 | 19.01 | `runs/019-release-1-1.rst` |
| Trigger latency, worst bin over all runs, from the bin's close | at most 32 cycles | 24 | `runs/019-release-1-1.rst` |
| Coverage, lines and branches | at least 90% | 97.8%, 97.3% | `runs/019-release-1-1.rst` |
| Mutants caught, all modules and control | 85% and 70% | **25 of 30 (83.3%)**, 17 of 20 (85%); in `signoff/pending` | `runs/019-release-1-1.rst` |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 at synthesis, 33,598 logic cells in sign-off's count | `runs/002-layers-cell-count.rst`, `runs/019-release-1-1.rst` |
| Die area | at most 8,066,000 um2 | 8,065,600 um2 (2840 um square) | `runs/019-release-1-1.rst` |
| Utilization | 52% at the floorplan | 52.0% at the first synthesis, 51.5% routed | `runs/001-first-placement.rst`, `runs/019-release-1-1.rst` |
| Keep-out | 6% of the core, northeast, no cells, no Metal1 to Metal5 | 6.00%, 0 Metal1 to Metal5 shapes in the final GDS, fill included (`make keepout-gds`) | `runs/019-release-1-1.rst` |
| Setup at slow, 0.25 ns uncertainty, 5% OCV | at least 0 | +0.146 ns in `func` and `mbist` (+0.169 ns in release 1.0), at the enable of bank 3's bank gate; reset recovery +0.656 ns; +0.953 ns at typical and +1.192 ns at fast; +19.18 ns in `shift` | `runs/019-release-1-1.rst` |
| Hold at slow, typical and fast | at least 0, no worse than release 1.0 at fast (+0.008 ns) | `func` and `mbist` +0.136, +0.111, +0.079 ns; `shift` +0.136, +0.111, +0.078 ns (release 1.0: +0.008 ns at fast) | `runs/019-release-1-1.rst` |
| Slew, capacitance and fanout limits | none over | **not met**: the nine `electrical:slew` items break the SDC's clock-path limit, 125 clock tree pins over 0.20 ns at slow in `func` (Known issues); no pin over Liberty's limits or the SDC's other limits in any mode or corner; worst SRAM output 46.6 fF at fast against 64 fF | `runs/019-release-1-1.rst`, `runs/021-clock-path-slew-items.rst` |
| Clock arrival at port registers | within 0.5 ns of the clock's mean | `rx_clk` 0.363 ns at slow (0.276 ns in release 1.0), 0.212 ns at typical, 0.117 ns at fast | `runs/019-release-1-1.rst` |
| Mean insertion delay of the `clk` registers at slow (release 1.1) | at most 3.5 ns | **3.557 ns** mean (`make clock-report`; 5.94 ns in release 1.0), 2.292 ns at typical, 1.556 ns at fast; the sign-off's clock arrival figure reads 3.450 ns at slow | `runs/019-release-1-1.rst` |
| Spread of the `clk` registers at slow, the macro lead aside (release 1.1) | at most 0.6 ns, or each larger offset listed as deliberate skew | **not met**: 1.99 ns over all `clk` registers, 0.92 ns without the divider and 26 synchronizer and FIFO pointer registers (listed), 0.90 ns over the bank registers (release 1.0: 2.02 ns) | `runs/019-release-1-1.rst` |
| Macro clock lead, from the SRAM's pin timing | SRAM pins met at both corners | 1.248 ns at slow, 0.585 ns at fast (`make clock-report`; 0.919 and 0.394 ns in release 1.0); SRAM pins met, worst setup +0.196 ns at slow, worst hold +0.115 ns at fast (`make sram-timing`) | `runs/019-release-1-1.rst` |
| Clock pin slew at typical | at most 150 ps | 114 ps | `runs/019-release-1-1.rst` |
| Clock-path transition at every clock tree pin, every mode (release 1.1) | at most 0.20 ns at slow, `make clock-slew` | **not met**: 125 pins over at slow (worst 0.98 ns, a buffer input behind a long run), 37 at typical, 16 at fast (release 1.0: 383, 202, 61, worst 1.45 ns); the limit is set in every mode's SDC and checked by `make signoff` | `runs/019-release-1-1.rst` |
| Cells that the routed ECO rounds add (release 1.1) | at most 150, hold mostly at the tree stage | 138 (88, 13, 7, 9, 21; release 1.0: 488); hold repaired with 1,109 buffers at the tree stage and 303 at global route, 74 in the ECO rounds | `runs/019-release-1-1.rst` |
| Detailed routing | no violation, no overflow | 0 violations in sign-off's router check, no overflow at global route | `runs/019-release-1-1.rst` |
| Signal layers | Metal1 to Metal5 | every signal wire on Metal1 to Metal5 (`make top-layer`) | `runs/019-release-1-1.rst` |
| DRC with density | clean | clean, density included (3 of 3 items) | `runs/019-release-1-1.rst` |
| LVS, equivalence, gate-level simulation | clean | LVS, equivalence and the twelve runs on the final netlist pass | `runs/019-release-1-1.rst` |
| Static IR drop at the workload's power | at most 1.6% | 0.17% at 39.7 mW | `runs/019-release-1-1.rst` |
| IR map at 1.25 times full load, each rail fed at its six pads | at most 2% per rail | VDD 0.508%, VSS 0.395% (`runs/power/ir_map.rst`) | `runs/019-release-1-1.rst` |
| Core supply pads joined to the core grid | 12 of 12 | 12 of 12 (`make supply-pads`) | `runs/019-release-1-1.rst` |
| Idle cell power, from reset (the bench's `idle` run) | at most 15% of full load; at most 12% (release 1.1) | 12.4% of 19.56 mW (release 1.0: 12.4% of 19.29 mW); **the 12% of release 1.1 is not met** | `runs/019-release-1-1.rst` |
| Idle cell power after traffic, timer aligned (`idle_after`) | at most 15% of full load; at most 12% (release 1.1) | 14.0% (2.730 mW; release 1.0: 13.9%); **the 12% of release 1.1 is not met** | `runs/019-release-1-1.rst` |
| Partial-load cell power | at most 40% of full load; at most 35% (release 1.1) | 37.8% (release 1.0: 38.2%); **the 35% of release 1.1 is not met** | `runs/019-release-1-1.rst` |
| Macro enables low at idle | at least 99% of cycles | 100% from reset and after traffic (high in 0.00% of 4,000 cycles each) | `runs/019-release-1-1.rst` |
| Flops behind clock gates | at least 90% | 97.4% of 6,426 | `runs/019-release-1-1.rst` |
| Scan shift, eight chains | every chain shifts | 8 of 8 chains, 6,415 flops, at 40 ns, without delays and with the layout's delays at slow and fast | `runs/019-release-1-1.rst` |
| Memory test on the netlist | passes, and fails on a faulty SRAM | passes without delays and with the layout's delays at slow and fast; a faulty SRAM in bank 5 reads 0x0080 | `runs/019-release-1-1.rst` |
| No unknown control output after reset | 0 samples | 0 of 6,748 samples | `runs/019-release-1-1.rst` |
| TopMetal2 spacing (TM2.bR) | no violation | 0 gaps, 185 wide parts | `runs/019-release-1-1.rst` |
| Pad ring against the pad list | 74 pads match | 74 of 74 (`make pad-list`) | `runs/019-release-1-1.rst` |
| Chip-level sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (27 groups pass; open: mutants, `routing:top_layer`) | `runs/019-release-1-1.rst` |
| Release bars (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF FAIL** on the two open rows only (mutants, `routing:top_layer`); 28 groups pass, the record comparison with `runs/signoff.csv` (19 of 19) included | `runs/019-release-1-1.rst` |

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
- A second bench of the chip at its pins, `tb/noise_address_tb.sv`, whose
  one run the sign-off's coverage and mutant checks run beside the twelve
  (so `make ci` runs it): it masks one noisy pad in each noise memory and
  then sends every pad one bit of layer, chip or pad away from it, each of
  whose records must count. It catches noise banks that drop pad bit 5
  from the hit address, which the twelve runs pass (Butterwort-HDT test plan,
  section Noise address bench). The bench check and `make bench` do not
  run it.
- Constraints by mode, floorplan, pad ring with every core supply pad
  strapped to its ring by straps of at most 28 um, power grid, macro
  placement, scan stitching, and the placed-design checks in CI.
- The `clk` tree that the tree stage builds itself (release 1.1): a trunk
  to a hub, unit gates at the hub and lower gates beside their parents,
  register and gate trees of their own, buffers one size larger below the
  second gate level than on the trees that switch in every cycle or with
  any traffic, chains below the gates, the divider's own branch and the
  gated macro branch, and the receive mux's clk input on the pad buffer
  with no chain (review row C27, closed). Gates on the root whose enables
  cannot spare their balancing delay take a late net of the free registers'
  tree; the receive gate's tree is rebuilt from its sinks. Twice the
  spacing on the clock nets that switch at idle and on the trees behind the
  gates that open with any traffic.
- The receive tree gives the capture registers branches of their own with
  a chain that brings them to the clock's mean arrival: port skew 0.276 ns
  at slow against 0.5 ns (`runs/017-capture-chains.rst`).
- The power ratios hold on the final netlist with the final parasitics:
  idle 12.4%, idle after traffic 13.9% and partial load 38.2% of full load
  (`runs/017-capture-chains.rst`; 14.8%, 16.2% and 40.1% in
  `runs/015-quiet-close.rst`).
- The back end from RTL through five ECO rounds to a sealed and filled
  GDS, rebuilt by `make signoff` from a clean checkout at 8 threads, with
  no step done by hand, in 1 h 49 min. Hold is repaired mostly at the tree
  stage, and the ECO rounds add 138 cells. ECO round 3 repairs
  `shift` hold at both corners; rounds 1 and 4 make the driver of a slow
  register clock pin larger or give its far pins a buffer; round 5 sizes
  its new fanout buffers, splits every driver within 5% of its capacitance
  limit, SRAM outputs included and pads aside, and buffers each SRAM input
  over 0.48 ns of slew.
- Every group of the sign-off passes but the two rows of
  `signoff/pending`: setup +0.146 ns at slow, hold at least +0.078 ns in every
  mode and corner, no capacitance or fanout miss and no slew over
  Liberty's limits (the SDC's clock-path limit is missed, see Known
  issues), clock pin slew at
  most 114 ps at typical, DRC with density and LVS clean.
- The macro lead is set from the routed SRAM pin timing (`make
  sram-timing`), every SRAM pin met at both corners.
- The clock-path transition limit of 0.20 ns in every mode's SDC and its
  check, `make clock-slew`, which reads every clock tree pin at each corner
  and mode and fails on a database whose strongest register clock buffer is
  swapped for the smallest one (`make clock-slew-fault`). The limit itself
  is not met (below).
- Hand-off: the views of release 1.1 (`make views` on its layout, rebuilt
  by `make gds` from commit 60e8514 in `runs/020-release-1-1-views.rst`,
  with the same ECO cells and slacks as the release build): GDS, LEF,
  netlist, pad list, the SDC of each mode and the SPEF and Liberty of each
  corner. The LEF, pad list and Liberty checks pass (74 of 74 pads, 58
  pins, 92 arcs, every output with an arc), and both fault cases are
  caught. The integration notes' timing at the pins comes from these views.
  Also power reports for idle, partial and full load by group and unit, the
  IR map of each rail (`runs/power/`), and scan and memory test
  simulations with the layout's delays.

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
  pin). It was tried again on this layout and on its rebuilds of
  `runs/020-release-1-1-views.rst` and `runs/021-clock-path-slew-items.rst`
  and still fails on them. `make
  top-layer` stands in and finds every signal wire on Metal1 to Metal5.
- The release bars cannot pass while these two rows are open: `signoff
  run --release` on the layouts of releases 1.0 and 1.1 fails on them
  alone.
- Release 1.1 misses five of the targets that it added
  (`runs/019-release-1-1.rst`, with the attempts of
  `runs/018-short-clock-tree.rst`):
  - mean insertion delay of the `clk` registers at slow: 3.557 ns against
    3.5 ns (5.94 ns in release 1.0), kept up by lower gates that stand far
    from their registers (noise bank 1's forward gate, 1.1 mm) and the
    chains that balance other groups to them;
  - spread: 0.90 ns over the bank registers and 0.92 ns over all `clk`
    registers but the listed early offsets, against 0.6 ns;
  - clock-path transition at slow: 125 clock tree pins over 0.20 ns (worst
    0.98 ns, a buffer input behind a long run of the noise bank 1 forward
    gate's tree), 37 at typical and 16 at fast (release 1.0: 383, 202 and
    61); the slew repair pass that met the limit at the tree stage took the
    power ratios over the specification's limits (`runs/018`, attempt C).
    These are the nine items under Known issues;
  - idle 12.4% from reset and 14.0% after traffic against 12%, and partial
    load 37.8% against 35%.
- A gate per macro row (review row C15) is not built: the fifth review
  puts it at 0.10 to 0.15 mW at partial load, 0.6 to 0.9 points of the
  ratio, and it needs an RTL change with the bench, coverage and mutants
  run again.
- The chip bench starts every run with `rst_n` low from time zero, which the
  rule for two-state simulations in the datapath chapter (Clock gating) and
  the periphery chapter (Resets), ten `clk` cycles with `rst_n` high before
  the first reset, does not allow for. Its runs pass from Verilator's zero
  start values and, in the sign-off's gate-level runs, from three random
  starts and from all ones, but a start with an accumulation bank's local
  reset flop at 0 is not among them.
- The delay-annotated simulations run in Icarus, which reads the timing
  checks of the cell models but does not evaluate them, and state-dependent
  delays are left out (`runs/010-clock-rebuild.rst` lists what was not
  annotated).

### Known issues

The SDC of every mode limits the transition on clock paths to 0.20 ns
(`set_max_transition -clock_path`), and the layout of release 1.1 breaks
that limit in every mode and corner. The electrical group of the sign-off
installed here (1.6d) passes these items, so they are not rows of
`signoff/pending`; they are listed by the names of the sign-off's items.
The figures come from `make clock-slew` on the layout of release 1.1,
rebuilt from commit 1668c79 with the same databases bit for bit
(`runs/021-clock-path-slew-items.rst`). The check reads every clock tree
pin inside the chip, antenna diode pins included, which the sign-off's
electrical group sets aside; the count without them is given too.

| Item | Pins over 0.20 ns (without antenna diode pins) | Two worst pins, rise |
|---|---|---|
| `butterwort:electrical:slew/func/slow_1p08V_125C` | 125 (112) | `clock_tree_38/A` 0.984 ns, `clock_tree_441/A` 0.571 ns |
| `butterwort:electrical:slew/shift/slow_1p08V_125C` | 124 (111) | `clock_tree_38/A` 0.984 ns, `clock_tree_441/A` 0.571 ns |
| `butterwort:electrical:slew/mbist/slow_1p08V_125C` | 125 (112) | `clock_tree_38/A` 0.984 ns, `clock_tree_441/A` 0.571 ns |
| `butterwort:electrical:slew/func/typ_1p20V_25C` | 37 (35) | `clock_tree_38/A` 0.810 ns, `clock_tree_441/A` 0.491 ns |
| `butterwort:electrical:slew/shift/typ_1p20V_25C` | 36 (34) | `clock_tree_38/A` 0.810 ns, `clock_tree_441/A` 0.491 ns |
| `butterwort:electrical:slew/mbist/typ_1p20V_25C` | 37 (35) | `clock_tree_38/A` 0.810 ns, `clock_tree_441/A` 0.491 ns |
| `butterwort:electrical:slew/func/fast_1p32V_m40C` | 16 (15) | `clock_tree_38/A` 0.677 ns, `clock_tree_441/A` 0.420 ns |
| `butterwort:electrical:slew/shift/fast_1p32V_m40C` | 15 (14) | `clock_tree_38/A` 0.677 ns, `clock_tree_441/A` 0.420 ns |
| `butterwort:electrical:slew/mbist/fast_1p32V_m40C` | 16 (15) | `clock_tree_38/A` 0.677 ns, `clock_tree_441/A` 0.420 ns |

At slow in `func` the pins over are 101 buffer and delay cell inputs, 13
antenna diodes, 8 clock gate inputs, 2 clock mux inputs and 1 register
clock pin (0.278 ns). `clock_tree_38` is an `sg13g2_buf_8` at the end of a
long run of the noise bank 1 forward gate's tree. The limit is not eased
and `make clock-slew` stays a failing check of `make signoff`; the slew
repair pass that met it at the tree stage took the power ratios over the
specification's limits (`runs/018-short-clock-tree.rst`, attempt C).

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
| `make clock-groups` | the earliest and latest `clk` arrival of every register group at slow (`CLOCK_ODB=6_final.odb` for the final layout) |
| `make clock-slew` | the slew at every clock tree pin against the SDC's clock-path limit, at each corner and mode (one of the own checks) |
| `make sram-timing` | setup and hold at each SRAM's pin groups at the slow and fast corners |
| `make timing-final` | routed timing in every mode at the slow and fast corners |
| `make views` | the hand-off views (GDS, LEF, netlist, pad list, SDC per mode, SPEF and Liberty per corner) |
| `make own-scripts` | the project's own checks on the final layout, and `make power-reports ir-map-pictures` copies their reports into `runs/power` |
| `make idle-after-power` | idle power after traffic against full load on the final netlist (one of the own checks) |
| `make signoff` | the whole flow, `signoff run` and the own checks with their fault cases |
| `make ci` | the CI checks: model tests, lock, design, bench, coverage and mutants, flow to global placement with its checks, and the early sign-off run |

The test command is `make ci`, which `.ci/run` calls. The stages of `make
signoff` from a clean checkout at 8 threads took 1 h 49 min to the sealed
and filled GDS in `runs/019-release-1-1.rst`: 1.9 min to placement, 4.7 min for the clock tree, 4.5 min for global route, 28.1 min for detailed route, 54.5 min for the five ECO rounds and 15.5 min for finishing, seal ring and fill, with the CI running on five other cores until the detailed route (release 1.0,
`runs/017-capture-chains.rst`: 2 h 51 min, with 2.8, 5.4, 7.0, 39.4, 102
and 14 min). `signoff run` adds 57 min and the own checks
51 min beside `signoff run --release` (37 min). `make clock-power` splits the clock power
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
