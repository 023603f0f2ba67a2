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
in `runs/016-free-tree-taps.rst`: the pad ring with each core supply pad
strapped to the core ring, the five macro rows with their Metal5 straps, the
channels between them, the east column, and the analog keep-out in the
northeast corner. It is drawn by `flow/scripts/layout_picture.py`
(`make layout-picture`).

**The design is not signed off.** `make signoff` from a clean checkout
rebuilds the chip and its whole `signoff run` ends in SIGNOFF FAIL on three
groups, each on one item: one SRAM output drives 67.8 fF against its 64 fF
at the slow corner, one scan link misses hold in `shift` at slow by 27 ps,
and the receive capture registers clock 0.76 ns ahead of the mean arrival
of `rx_clk` against the 0.5 ns that the clock check allows. Setup, reset
recovery, hold in `func` and `mbist`, slew, DRC with density, LVS,
equivalence and the gate-level runs pass. The two open rows are those of
`signoff/pending`: the mutant score (25 of 30, under the bar of 85%, with
five survivors that change nothing at the chip's pins) and
`routing:top_layer`, a tool row. The power ratios hold on the final
netlist: idle 12.0%, idle after traffic 13.5% and partial load 37.9% of
19.05 mW. This is not release 1.0.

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

Figures come from the clean rebuild of `runs/016-free-tree-taps.rst`:
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone with an
empty build folder, synthesized and placed at commit 7aeaebe and built from
the clock tree stage on at commit 1734168, with the whole `signoff run`
recorded in `runs/signoff.csv` and the own checks run with `make
own-scripts own-scripts-faults` on the same layout. Rows that name another
run come from it. Commit 1312ac8 then changed the tree stage and two ECO
rounds to fix the three misses below; that flow has not yet reached a final
layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | `runs/016-free-tree-taps.rst` |
| Records dropped at full load | 0 | 0 | `runs/016-free-tree-taps.rst` |
| Hits per bin on one layer | at least 18.9 | 19.01 | `runs/016-free-tree-taps.rst` |
| Trigger latency, worst bin over all runs, from the bin's close | at most 32 cycles | 24 | `runs/016-free-tree-taps.rst` |
| Coverage, lines and branches | at least 90% | 97.8%, 97.3% | `runs/016-free-tree-taps.rst` |
| Mutants caught, all modules and control | 85% and 70% | **25 of 30 (83.3%)**, 17 of 20 (85%); in `signoff/pending` | `runs/016-free-tree-taps.rst` |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 at synthesis, 33,598 logic cells in sign-off's count | `runs/002-layers-cell-count.rst`, `runs/016-free-tree-taps.rst` |
| Die area | at most 8,066,000 um2 | 8,065,600 um2 (2840 um square) | `runs/016-free-tree-taps.rst` |
| Utilization | 52% at the floorplan | 52.0% at the first synthesis, 51.7% routed | `runs/001-first-placement.rst`, `runs/016-free-tree-taps.rst` |
| Keep-out | 6% of the core, northeast, no cells, no Metal1 to Metal5 | 6.00%, 0 cells, 0 Metal1 to Metal5 shapes in the final GDS (`make keepout-gds`) | `runs/016-free-tree-taps.rst` |
| Setup at slow, 0.25 ns uncertainty, 5% OCV | at least 0 | +0.163 ns in `func` and `mbist`; reset recovery +0.584 ns; +0.797 ns at typical, +1.116 ns at fast; +17.33 ns in `shift` | `runs/016-free-tree-taps.rst` |
| Hold at slow, typical and fast | at least 0 | `func` and `mbist` +0.195, +0.120, +0.060 ns; `shift` **-0.027** (one endpoint), +0.028, +0.074 ns | `runs/016-free-tree-taps.rst` |
| Slew, capacitance and fanout limits | none over | **1 pin over its capacitance limit** at slow, in every mode (`A_DOUT[3]` of bank 5's SRAM, 67.8 fF against 64 fF); no slew or fanout miss | `runs/016-free-tree-taps.rst` |
| Clock arrival at port registers | within 0.5 ns of the clock's mean | **0.76 ns** for the `rx_clk` capture registers at slow in `func` and `mbist` | `runs/016-free-tree-taps.rst` |
| Insertion delay of the `clk` registers at slow | much shorter than 5.0 ns | **5.98 ns** mean (6.92 ns in `runs/015-quiet-close.rst`), 2.61 ns at fast | `runs/016-free-tree-taps.rst` |
| Macro clock lead, from the SRAM's pin timing | about 0.9 ns at slow, SRAM pins met at both corners | 0.946 ns at slow, 0.408 ns at fast (`make clock-report`); SRAM pins met, worst setup +0.163 ns at slow, worst hold +0.080 ns at fast (`make sram-timing`) | `runs/016-free-tree-taps.rst` |
| Clock pin slew at typical | at most 150 ps | 123 ps | `runs/016-free-tree-taps.rst` |
| Detailed routing | no violation, no overflow | 0 violations in sign-off's router check, no overflow at global route | `runs/016-free-tree-taps.rst` |
| Signal layers | Metal1 to Metal5 | every signal wire on Metal1 to Metal5 (`make top-layer`) | `runs/016-free-tree-taps.rst` |
| DRC with density | clean | clean, density included (3 of 3 items) | `runs/016-free-tree-taps.rst` |
| LVS, equivalence, gate-level simulation | clean | LVS, equivalence and the twelve runs on the final netlist pass | `runs/016-free-tree-taps.rst` |
| Static IR drop at the workload's power | at most 1.6% | 0.18% at 39.4 mW | `runs/016-free-tree-taps.rst` |
| IR map at 1.25 times full load, each rail fed at its six pads | at most 2% per rail | VDD 0.566%, VSS 0.434% (`runs/power/ir_map.rst`) | `runs/016-free-tree-taps.rst` |
| Core supply pads joined to the core grid | 12 of 12 | 12 of 12 (`make supply-pads`) | `runs/016-free-tree-taps.rst` |
| Idle cell power, from reset (the bench's `idle` run) | at most 15% of full load | 12.0% of 19.05 mW | `runs/016-free-tree-taps.rst` |
| Idle cell power after traffic, timer aligned (`idle_after`) | at most 15% of full load | 13.5% (2.563 mW; 16.2% in `runs/015-quiet-close.rst`) | `runs/016-free-tree-taps.rst` |
| Partial-load cell power | at most 40% of full load | 37.9% (7.222 mW; 40.1% in `runs/015-quiet-close.rst`) | `runs/016-free-tree-taps.rst` |
| Macro enables low at idle | at least 99% of cycles | 100% from reset and after traffic (high in 0.00% of 4,000 cycles each) | `runs/016-free-tree-taps.rst` |
| Flops behind clock gates | at least 90% | 97.4% of 6,426 | `runs/016-free-tree-taps.rst` |
| Scan shift, eight chains | every chain shifts | 8 of 8 chains, 6,415 flops, at 40 ns, without delays and with the layout's delays at slow and fast | `runs/016-free-tree-taps.rst` |
| Memory test on the netlist | passes, and fails on a faulty SRAM | passes without delays and with the layout's delays at slow and fast; a faulty SRAM in bank 5 reads 0x0080 | `runs/016-free-tree-taps.rst` |
| No unknown control output after reset | 0 samples | 0 of 6,748 samples | `runs/016-free-tree-taps.rst` |
| TopMetal2 spacing (TM2.bR) | no violation | 0 gaps, 185 wide parts | `runs/016-free-tree-taps.rst` |
| Pad ring against the pad list | 74 pads match | 74 of 74 (`make pad-list`) | `runs/016-free-tree-taps.rst` |
| Chip-level sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (electrical, slack, clocks, one item each; open: mutants, `routing:top_layer`) | `runs/016-free-tree-taps.rst` |
| Release bars (`signoff run --release`) | SIGNOFF PASS | not run on this layout, whose recorded run fails; **SIGNOFF FAIL** on the layout of `runs/014-clean-rebuild.rst` | `runs/014-clean-rebuild.rst` |

## Closed and open

Closed:

- Specification, interface, floorplan, pad list, integration notes and the
  review table in `doc/`, with the revised clock plan and four reviews of
  it (rows C1 to C28).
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
- The power ratios hold on the final netlist with the final parasitics:
  idle 12.0%, idle after traffic 13.5% and partial load 37.9% of full load
  (`runs/016-free-tree-taps.rst`), against 14.8%, 16.2% and 40.1% before.
- The back end from RTL through five ECO rounds to a sealed and filled
  GDS, rebuilt by `make signoff` from a clean checkout at 8 threads, with
  no step done by hand. ECO round 5 sizes its new fanout buffers and
  splits nets within 5% of their capacitance limit, which cleared the three
  pins of `runs/015-quiet-close.rst`.
- Setup closes in every mode and corner (+0.163 ns at slow), reset
  recovery +0.584 ns, hold in `func` and `mbist` at least +0.060 ns.
- The macro lead is set from the routed SRAM pin timing (`make
  sram-timing`), every SRAM pin met at both corners.
- Hand-off: views (`make views`), power reports for idle, partial and full
  load by group and unit, the IR map of each rail (`runs/power/`), and scan
  and memory test simulations with the layout's delays.

Open:

- Port skew of `rx_clk` (clocks group, `func` and `mbist` at slow): the
  rebuilt receive tree clocks the 34 capture registers at 2.47 to 2.89 ns,
  while the FIFO words behind their word gates keep about 3.3 ns, so the
  capture registers sit up to 0.76 ns from the clock's mean of 3.23 ns
  (limit 0.5 ns). Commit 1312ac8 gives the capture registers' branches a
  chain of the difference (0.075 ns left at the tree stage); not yet built
  to a final layout.
- Capacitance: `A_DOUT[3]` of bank 5's SRAM drives 67.8 fF against 64 fF
  at slow. Round 5's split left macro outputs alone, and two were over their
  limit on its own extraction. Commit 1312ac8 splits them too; not yet
  built.
- Hold in `shift` at slow: one scan link from a FIFO A word to a bank 2
  register misses by 27 ps. No ECO round repaired `shift` hold at slow;
  commit 1312ac8 makes round 3 repair it at both corners. Not yet built.
- The mutant group catches 25 of 30 over all modules (83.3%, bar 85%) and
  17 of 20 in control logic, the same draw and survivors on the RTL with
  `occupied`. The five survivors change nothing at the chip's pins
  (`tb/MUTANTS.rst`): the count of hits ahead of a close is never loaded
  with anything but 0 from the pins (the bank's unit test catches it), two
  flops are loaded with 0 by every edge of a reset, and two mutants change
  only power (the gate rules of `make bench` catch the ingest enable). The
  gate rules were tried as a second bench of the sign-off, which the
  mutant check cannot build, because it writes each mutated design flat.
  `signoff/pending` lists the row.
- `routing:top_layer` is a tool row: the check counts the chip's ports,
  which are the bond pads' own TopMetal2 pins. It was tried again on this
  layout and still fails on them. `make top-layer` stands in and finds every
  signal wire on Metal1 to Metal5.
- The insertion delay is 6.0 ns at the slow corner, longer than the 5.0 ns
  that the clock plan set out to cut. A gate per macro row (review row C15)
  and a gate on the test inputs of the clock muxes (row C27) were not built.
- The delay-annotated simulations run in Icarus, which reads the timing
  checks of the cell models but does not evaluate them, and state-dependent
  delays are left out (`runs/010-clock-rebuild.rst` lists what was not
  annotated).
- Release 1.0 is not named. The recorded run fails, so `signoff run
  --release` was not run on this layout.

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
| `make sram-timing` | setup and hold at each SRAM's pin groups at the slow and fast corners |
| `make timing-final` | routed timing in every mode at the slow and fast corners |
| `make views` | the hand-off views (GDS, LEF, netlist, pad list, SDC per mode, SPEF and Liberty per corner) |
| `make own-scripts` | the project's own checks on the final layout, and `make power-reports ir-map-pictures` copies their reports into `runs/power` |
| `make idle-after-power` | idle power after traffic against full load on the final netlist (one of the own checks) |
| `make signoff` | the whole flow, `signoff run` and the own checks with their fault cases |
| `make ci` | the CI checks: model tests, lock, design, bench, coverage and mutants, flow to global placement with its checks, and the early sign-off run |

The test command is `make ci`, which `.ci/run` calls. The stages of `make
signoff` from a clean checkout at 8 threads took 2 h 31 min to the sealed
and filled GDS in `runs/016-free-tree-taps.rst`: 3.5 min to placement, 4.7
min for the clock tree, 4.8 min for global route, 37.7 min for detailed
route, 86.5 min for the five ECO rounds and 14 min for finishing, seal ring
and fill (2 h 43 min in `runs/015-quiet-close.rst`). `signoff run` adds 49
to 73 min and the own checks about an hour, or less beside it. `make clock-power` splits the clock power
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
