# Butterwort-HDT

Butterwort-HDT is the hit-density trigger chip of one calorimeter tower. It
receives hit records from 32 front-end chips on two 16-bit ports, filters
noisy pads, counts hits per 200 ns time bin, half-layer and threshold in
SRAM, and sends one 24-bit trigger word per bin with the tower sum over a
sliding window and the layer where a shower starts. It is built in IHP
SG13G2 at 115 MHz as one flat level with a 74-pad ring, ten two-port 512x32
SRAM macros and about 33,000 standard cells.

![Routed chip](doc/layout.png)

The picture shows the routed, sealed and filled chip after its ECO
(`runs/008-routed-eco.rst`): the pad ring, the five macro rows with their
Metal5 straps, the channels between them, the east column, and the analog
keep-out in the northeast corner. It is drawn by
`flow/scripts/layout_picture.py` (`make layout-picture`).

**The design is not signed off.** The whole `signoff run` on the final
layout ends in SIGNOFF OPEN. Every check that fails stands in
`signoff/pending` with its figure and cause, and the table below gives each
target against its measured figure.

The RTL is frozen at commit 9e39ab8. From here an RTL change needs a reason
from a report, a review or a failing test, and CI runs the coverage group
with the bench and the mutants.

## Targets

Figures come from the whole `signoff run` on the final layout
(`runs/008-routed-eco.rst`, recorded in `runs/signoff.csv`) unless the run
column names another record, and from the own checks of `make signoff` on
the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | `runs/008-routed-eco.rst` |
| Records dropped at full load | 0 | 0 | `runs/008-routed-eco.rst` |
| Hits per bin on one layer | at least 18.9 | 19.00 | `runs/008-routed-eco.rst` |
| Trigger latency, worst bin over all runs | at most 32 cycles | 29 (the bench counts from an edge about 4 cycles early) | `runs/008-routed-eco.rst` |
| Coverage, lines and branches | at least 90% | 97.7%, 97.1% | `runs/008-routed-eco.rst` |
| Mutants caught, all modules and control | 85% and 70% | 26 of 30 (86.7%), 19 of 20 (95%) | `runs/008-routed-eco.rst` |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 at synthesis, 33,061 logic cells in sign-off's count | `runs/002-layers-cell-count.rst`, `runs/008-routed-eco.rst` |
| Utilization at the floorplan | 52% | 52.0% at the first synthesis, 53.0% routed | `runs/001-first-placement.rst`, `runs/008-routed-eco.rst` |
| Keep-out | 6% of the core, northeast, no cells, no Metal1 to Metal5 | 6.00%, 0 cells, 0 Metal1 to Metal5 shapes in the final GDS (`make keepout-gds`) | `runs/008-routed-eco.rst` |
| Setup at slow, 0.25 ns uncertainty, 5% OCV | at least 0 | **-0.110 ns** in `func` and `mbist`, 1 endpoint (+1.225 typical, +1.309 fast, +18.1 in `shift`) | `runs/008-routed-eco.rst` |
| Hold at slow, typical and fast | at least 0 | **-0.010 ns** in `shift` at fast, 1 endpoint; `func` and `mbist` +0.121 slow, +0.101 typical, +0.026 fast | `runs/008-routed-eco.rst` |
| Slew, capacitance and fanout limits | none over | **4 pins** over the slew limit at slow, **1 pin** over the capacitance limit at slow and typical, no fanout miss | `runs/008-routed-eco.rst` |
| Macro clock lead at slow and fast | about 0.9 ns and 0.4 ns | **0.695 ns** and **0.259 ns** (`make clock-report` on the final database) | `runs/008-routed-eco.rst` |
| Clock pin slew at typical | at most 150 ps | 97 ps | `runs/008-routed-eco.rst` |
| Detailed routing | no violation, no overflow | 0 violations in sign-off's router check, no overflow at the global route of the second routed run | `runs/008-routed-eco.rst` |
| Signal layers | Metal1 to Metal5 | every signal wire on Metal1 to Metal5 (`make top-layer`) | `runs/008-routed-eco.rst` |
| DRC with density | clean | clean on the final GDS (`signoff run --only drc,lvs`, 50 min); the whole run's earlier fill missed AFil.g3 in one window | `runs/008-routed-eco.rst` |
| LVS, equivalence, gate-level simulation | clean | LVS, equivalence (with scan held off) and the twelve runs on the final netlist pass | `runs/008-routed-eco.rst` |
| Static IR drop at the workload's power | at most 1.6% | 0.38% | `runs/008-routed-eco.rst` |
| IR map at 1.25 times full load | at most 2% per rail | 0.80% | `make ir-map` |
| Idle cell power | at most 15% of full load | **19.7%** | `make power-ratios` |
| Partial-load cell power | at most 40% of full load | **50.2%** | `make power-ratios` |
| Macro enables low at idle | at least 99% of cycles | 100% (high in 0.00% of 4,000 idle cycles) | `make power-ratios` |
| Flops behind clock gates | at least 90% | 97.0% of 6,402 | `make gate-coverage` |
| Scan shift, eight chains | every chain shifts | 8 of 8 chains, 6,391 flops, at 40 ns | `make scan-shift-sim` |
| Memory test on the netlist | passes, and fails on a faulty SRAM | passes; a faulty SRAM in bank 5 reads 0x0080 | `make mbist-sim` |
| No unknown control output after reset | 0 samples | 0 of 6,748 samples | `make xcheck-sim xcheck-sim-netlist` |
| TopMetal2 spacing (TM2.bR) | no violation | 0 gaps, 188 wide parts | `make tm2-spacing` |
| Chip-level sign-off | SIGNOFF PASS | **SIGNOFF OPEN** | `runs/008-routed-eco.rst` |

## Closed and open

Closed:

- Specification, interface, floorplan, pad list, integration notes and the
  review table in `doc/`.
- Python reference model and Murphi models of the bank protocol and
  pipeline (`model/`).
- Full-size RTL of every unit with the pad ring, unit tests, and the RTL
  freeze.
- Self-checking chip testbench, twelve runs, with the four locked figures
  met and coverage and mutants over their bars.
- Constraints by mode with port budgets counted from each clock's pin, the
  `[[crossing]]` list, floorplan, pad ring, power grid, macro placement,
  scan stitching, and the placed-design checks in CI.
- The back end from the clock trees through the routed ECO to a sealed and
  filled GDS, and the hand-off views (`make views`).
- A whole `signoff run` in every mode on the final layout, and the own
  checks in `make signoff`, each with a fault case.

Open:

- Setup misses by 0.110 ns at the slow corner on one path into `B_DIN[2]`
  of bank 0's SRAM, through a hold buffer that the ECO's fast-corner round
  added. Each ECO round loads one corner, because with two the divided and
  forwarded clocks take the wrong latency, so a round cannot see what its
  hold buffers cost at the other corner.
- Hold misses by 0.010 ns in `shift` at the fast corner from `spi_mosi` to
  the SPI shift register. The round that fixed it put its buffer on a
  receive input and was dropped (`runs/008-routed-eco.rst`).
- Four pins are over the slew limit and one over the capacitance limit.
  The ECO's repair reads the old extracted capacitance of a net that it
  has just split, and leaves some long nets short.
- The power ratios fail on the final netlist: idle 19.7% and partial 50.2%
  of full-load cell power, against 15% and 40%. The clock tree takes 84%
  of the idle power, mostly in the 3 ns balancing chain at the root of the
  free registers' tree, the die-wide tree behind it, the ungated macro
  clock branch and the receive tree. The fix is a clock tree stage with the
  balancing delay below the unit gates and a gated macro branch.
- The macro clock lead is 0.695 ns at slow and 0.259 ns at fast, under its
  targets of about 0.9 and 0.4 ns. Setup and hold at the SRAM pins are met
  apart from the path above.
- `routing:top_layer` is a tool row: the check counts the chip's ports,
  which are the bond pads' own TopMetal2 pins. `make top-layer` stands in
  and finds every signal wire on Metal1 to Metal5.
- The bench's latency figure counts from an edge about 4 cycles ahead of
  the chip's aligning edge, so the chip's own latency in the same runs is at
  most 24 cycles.
- The model's log checker does not know `test_mode` and reports 4
  mismatches on the `mbist` log, where the bench blocks one memory test.
- Mutants that survive, with reasons in `tb/MUTANTS.rst`: two change only
  power (a bank gate enable and the ingest enable stuck at 1), two change
  no behaviour at the pins, and one needs a bank queue of eight hits,
  which the design never holds.
- The Liberty views have no arcs for the trigger port, which the internal
  half-rate clock launches (`doc/integration.rst`).
- The ECO rounds ran at 6 threads (rounds 1 and 2) and 8 threads (3 to 6),
  and the checks from `CLK` to `SCD` of the chain heads were disabled after
  round 4, so `make gds` at one thread count from a clean checkout can give
  a slightly different database.
- The supply straps' reach to the north and south supply pads has not been
  checked on its own; the IR runs feed each rail at its six pads.
- The SPI reset window, one core cycle after reset that clears the SPI
  flops without an SCK edge, exists so that simulation starts them known
  (`doc/periphery.rst`).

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
| `make timing-final` | routed timing in every mode at the slow and fast corners |
| `make views` | the hand-off views (GDS, LEF, netlist, SDC, SPEF and Liberty per corner) |
| `make own-scripts` | the project's own checks on the final layout |
| `make signoff` | the whole flow, `signoff run` and the own checks with their fault cases |
| `make ci` | the CI checks: model tests, lock, design, bench, coverage and mutants, flow to global placement with its checks, and the early sign-off run |

The test command is `make ci`, which `.ci/run` calls. The whole flow takes
about four hours on 8 threads: 1 h 40 min to the routed database, about 2 h
for the six ECO rounds, and 30 min for finishing, seal ring and fill.
`make signoff` adds an hour for `signoff run` and half an hour for the own
checks.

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
