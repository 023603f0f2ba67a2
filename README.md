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
`runs/011-wakes-and-memory-gate.rst`: the pad ring with each core supply pad
strapped to the core ring, the five macro rows with their Metal5 straps, the
channels between them, the east column, and the analog keep-out in the
northeast corner. It is drawn by `flow/scripts/layout_picture.py`
(`make layout-picture`).

**The design is not signed off.** The whole `signoff run` on the rebuilt layout ends in SIGNOFF FAIL: setup misses by 0.750 ns at the slow corner and two pins break their capacitance limit. DRC with density and LVS are clean, hold is met everywhere, and the idle and partial-load power ratios now hold on the final netlist. Every check that fails stands
in `signoff/pending` or in the list below with its figure and cause. This is
not release 1.0.

The RTL was frozen at commit 9e39ab8 and changed under the freeze at commit
5d87d0b, with the power table of `runs/010-clock-rebuild.rst` as its reason:
wakes of their own for the ingest, accumulation and window gates, a close
of empty bins handled on a bank's control gate, a gate for the window
settings and a memory gate at the root of the macro clock branch. The pins
behave as before: every bench log and the pin traces of the idle, partial
and full-load runs match the previous RTL.

## Targets

Figures come from the rebuild of `runs/011-wakes-and-memory-gate.rst`:
`make gds NUM_CORES=8` from a clean checkout of commit 6a097b9, started
again at the ECO stage on commit cf8731c, then `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` on commit 399e732 (which changes no flow input), with
the whole `signoff run` recorded in `runs/signoff.csv` and the own checks
run with `make own-scripts own-scripts-faults` on the same layout. Rows that
name another run come from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | `runs/011-wakes-and-memory-gate.rst` |
| Records dropped at full load | 0 | 0 | `runs/011-wakes-and-memory-gate.rst` |
| Hits per bin on one layer | at least 18.9 | 19.01 | `runs/011-wakes-and-memory-gate.rst` |
| Trigger latency, worst bin over all runs, from the bin's close | at most 32 cycles | 24 | `runs/011-wakes-and-memory-gate.rst` |
| Coverage, lines and branches | at least 90% | 97.7%, 97.1% | `runs/011-wakes-and-memory-gate.rst` |
| Mutants caught, all modules and control | 85% and 70% | **25 of 30 (83.3%)**, 17 of 20 (85%); in `signoff/pending` | `runs/011-wakes-and-memory-gate.rst` |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 at synthesis, 33,286 logic cells in sign-off's count | `runs/002-layers-cell-count.rst`, `runs/011-wakes-and-memory-gate.rst` |
| Die area | at most 8,066,000 um2 | 8,065,600 um2 (2840 um square) | `runs/011-wakes-and-memory-gate.rst` |
| Utilization | 52% at the floorplan | 52.0% at the first synthesis, 52.1% routed | `runs/001-first-placement.rst`, `runs/011-wakes-and-memory-gate.rst` |
| Keep-out | 6% of the core, northeast, no cells, no Metal1 to Metal5 | 6.00%, 0 cells, 0 Metal1 to Metal5 shapes in the final GDS (`make keepout-gds`) | `runs/011-wakes-and-memory-gate.rst` |
| Setup at slow, 0.25 ns uncertainty, 5% OCV | at least 0 | **-0.750 ns** in `func` and `mbist` at slow, 38 of 14,046 endpoints (+0.870 typical, +1.124 fast, +16.63 in `shift`) | `runs/011-wakes-and-memory-gate.rst` |
| Hold at slow, typical and fast | at least 0 | `func` and `mbist` +0.125, +0.131, +0.038 ns; `shift` +0.190, +0.131, +0.038 ns | `runs/011-wakes-and-memory-gate.rst` |
| Slew, capacitance and fanout limits | none over | no slew or fanout miss; **2 pins** over their capacitance limit at slow (`wire12389/X` 341.6 fF against 300, `A_DOUT[0]` of bank 7's SRAM 67.4 fF against 64), 1 at typical | `runs/011-wakes-and-memory-gate.rst` |
| Macro clock lead, from the SRAM's timing | 0.82 to 0.90 ns at slow, zero or more at fast | **0.760 ns** at slow, 0.266 ns at fast (`make clock-report`) | `runs/011-wakes-and-memory-gate.rst` |
| Clock pin slew at typical | at most 150 ps | 112 ps | `runs/011-wakes-and-memory-gate.rst` |
| Detailed routing | no violation, no overflow | 0 violations in sign-off's router check, no overflow at global route | `runs/011-wakes-and-memory-gate.rst` |
| Signal layers | Metal1 to Metal5 | every signal wire on Metal1 to Metal5 (`make top-layer`) | `runs/011-wakes-and-memory-gate.rst` |
| DRC with density | clean | clean, density included (3 of 3 items) | `runs/011-wakes-and-memory-gate.rst` |
| LVS, equivalence, gate-level simulation | clean | LVS, equivalence and the twelve runs on the final netlist pass | `runs/011-wakes-and-memory-gate.rst` |
| Static IR drop at the workload's power | at most 1.6% | 0.16% | `runs/011-wakes-and-memory-gate.rst` |
| IR map at 1.25 times full load, each rail fed at its six pads | at most 2% per rail | VDD 0.530%, VSS 0.568% (`runs/power/ir_map.rst`) | `runs/011-wakes-and-memory-gate.rst` |
| Core supply pads joined to the core grid | 12 of 12 | 12 of 12 (`make supply-pads`) | `runs/011-wakes-and-memory-gate.rst` |
| Idle cell power | at most 15% of full load | 14.2% of 20.16 mW | `runs/011-wakes-and-memory-gate.rst` |
| Partial-load cell power | at most 40% of full load | 39.9% | `runs/011-wakes-and-memory-gate.rst` |
| Macro enables low at idle | at least 99% of cycles | 100% (high in 0.00% of 4,000 idle cycles) | `runs/011-wakes-and-memory-gate.rst` |
| Flops behind clock gates | at least 90% | 97.1% of 6,412 | `runs/011-wakes-and-memory-gate.rst` |
| Scan shift, eight chains | every chain shifts | 8 of 8 chains, 6,401 flops, at 40 ns, without delays and with the layout's delays at slow and fast | `runs/011-wakes-and-memory-gate.rst` |
| Memory test on the netlist | passes, and fails on a faulty SRAM | passes without delays and with the layout's delays at slow and fast; a faulty SRAM in bank 5 reads 0x0080 | `runs/011-wakes-and-memory-gate.rst` |
| No unknown control output after reset | 0 samples | 0 of 6,748 samples | `runs/011-wakes-and-memory-gate.rst` |
| TopMetal2 spacing (TM2.bR) | no violation | 0 gaps, 185 wide parts | `runs/011-wakes-and-memory-gate.rst` |
| Pad ring against the pad list | 74 pads match | 74 of 74 (`make pad-list`) | `runs/011-wakes-and-memory-gate.rst` |
| Chip-level sign-off | SIGNOFF PASS | **SIGNOFF FAIL** | `runs/011-wakes-and-memory-gate.rst` |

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
- The power ratios hold on the final netlist: idle 14.2% and partial load
  39.9% of 20.16 mW (limits 15% and 40%).
- The back end from the clock tree through five ECO rounds to a sealed and
  filled GDS, rebuilt by make from a clean checkout at 8 threads, with DRC
  (density included) and LVS clean: the split supply pad straps cleared the
  slit markers, and ECO round 5 cleared every slew miss.
- Hand-off: views (`make views`), power reports for idle, partial and full
  load by group and unit, the IR map of each rail (`runs/power/`), and scan
  and memory test simulations with the layout's delays.

Open:

- Setup misses by 0.750 ns at the slow corner in `func` and `mbist` (38 of
  14,046 endpoints, 13.5 ns in all), on noise bank 0's write data into its
  SRAM (`B_DIN`) and the merge's malformed flag. ECO round 2 found 675 hold
  misses at the fast corner, most at the SRAM pins, because the macro lead
  at the fast corner fell to 0.266 ns (0.408 ns before), and its 910 hold
  buffers went onto paths that round 1 had not listed within 0.4 ns of slow
  setup. Rounds 4 and 5 do not run setup repair. The fix is at the tree
  stage (the lead at the fast corner, review row C8) and in the ECO (a
  wider guard and setup repair in round 4); neither was run.
- The macro lead is 0.760 ns at the slow corner, under the 0.82 ns that
  the plan derives for port B hold; sign-off's hold at the slow corner
  passes (+0.125 ns), so the bound is conservative, but the lead is not
  where the plan sets it.
- Two pins are over their capacitance limit at the slow corner
  (`wire12389/X` 341.6 fF against 300 fF, `A_DOUT[0]` of bank 7's SRAM
  67.4 fF against 64 fF) and one at typical. Round 5, which extracts again
  and repairs only slew and capacitance, cleared every slew miss but added
  only two buffers.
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
- Partial load meets its ratio by 0.1 point (39.9%), within what a rebuild
  can move. The memory gate never closes at partial load (review row C15),
  and idle after traffic, with the timer aligned and a close every bin, is
  not measured (row C11).
- The tree stage still sizes the receive capture chains for shift mode
  (`flow/scripts/receive_hold.tcl`), which the shift constraints no longer
  time; the ECO takes out the surplus (79 delay cells).
- The insertion delay is 6.8 ns at the slow corner, as in
  `runs/010-clock-rebuild.rst`.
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
| `make timing-final` | routed timing in every mode at the slow and fast corners |
| `make views` | the hand-off views (GDS, LEF, netlist, pad list, SDC per mode, SPEF and Liberty per corner) |
| `make own-scripts` | the project's own checks on the final layout, and `make power-reports ir-map-pictures` copies their reports into `runs/power` |
| `make signoff` | the whole flow, `signoff run` and the own checks with their fault cases |
| `make ci` | the CI checks: model tests, lock, design, bench, coverage and mutants, flow to global placement with its checks, and the early sign-off run |

The test command is `make ci`, which `.ci/run` calls. The whole flow takes
about three hours on 8 threads: 55 min to the routed database, 100 min for
the five ECO rounds, and 20 min for finishing, seal ring and fill. `make
signoff` adds about an hour for `signoff run` and 50 min for the own checks
(`runs/011-wakes-and-memory-gate.rst`). `make clock-power` splits the clock power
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
