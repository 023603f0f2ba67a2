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
`runs/010-clock-rebuild.rst`: the pad ring with each core supply pad strapped
to the core ring, the five macro rows with their Metal5 straps, the channels
between them, the east column, and the analog keep-out in the northeast
corner. It is drawn by `flow/scripts/layout_picture.py`
(`make layout-picture`).

**The design is not signed off.** The whole `signoff run` on the rebuilt
layout ends in SIGNOFF FAIL. Setup and hold are met in every mode and corner
and LVS is clean, but DRC finds five slit markers on the new straps of the
north and south supply pads, six pins break the slew or capacitance limit at
the slow corner, and the idle and partial-load power ratios fail on the final
netlist. Every check that fails stands in `signoff/pending` or in the list
below with its figure and cause. This is not release 1.0.

The RTL is frozen at commit 9e39ab8. From here an RTL change needs a reason
from a report, a review or a failing test, and CI runs the coverage group
with the bench and the mutants.

## Targets

Figures come from the rebuild of `runs/010-clock-rebuild.rst`: `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of commit 2328d05,
restarted at the ECO stage at commit 607e0e2, with the whole `signoff run`
recorded in `runs/signoff.csv` and the own checks run with `make
own-scripts own-scripts-faults` on the same layout (commit c6a14fc for the
IR fault case). Rows that name another run come from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records per bin at full load | at least 19.9 | 20.00 | `runs/010-clock-rebuild.rst` |
| Records dropped at full load | 0 | 0 | `runs/010-clock-rebuild.rst` |
| Hits per bin on one layer | at least 18.9 | 19.01 | `runs/010-clock-rebuild.rst` |
| Trigger latency, worst bin over all runs, from the bin's close | at most 32 cycles | 24 | `runs/010-clock-rebuild.rst` |
| Coverage, lines and branches | at least 90% | 97.7%, 97.1% | `runs/010-clock-rebuild.rst` |
| Mutants caught, all modules and control | 85% and 70% | 26 of 30 (86.7%), 19 of 20 (95%) | `runs/010-clock-rebuild.rst` |
| Standard cells (logic, without synthesis buffers) | about 32,000 | 32,010 at synthesis, 33,061 logic cells in sign-off's count | `runs/002-layers-cell-count.rst`, `runs/010-clock-rebuild.rst` |
| Die area | at most 8,066,000 um2 | 8,065,600 um2 (2840 um square) | `runs/010-clock-rebuild.rst` |
| Utilization | 52% at the floorplan | 52.0% at the first synthesis, 51.8% routed | `runs/001-first-placement.rst`, `runs/010-clock-rebuild.rst` |
| Keep-out | 6% of the core, northeast, no cells, no Metal1 to Metal5 | 6.00%, 0 cells, 0 Metal1 to Metal5 shapes in the final GDS (`make keepout-gds`) | `runs/010-clock-rebuild.rst` |
| Setup at slow, 0.25 ns uncertainty, 5% OCV | at least 0 | +0.067 ns in `func` and `mbist` (+1.038 typical, +1.224 fast, +15.98 in `shift`) | `runs/010-clock-rebuild.rst` |
| Hold at slow, typical and fast | at least 0 | `func` and `mbist` +0.108, +0.086, +0.055 ns; `shift` +0.045, +0.072, +0.041 ns | `runs/010-clock-rebuild.rst` |
| Slew, capacitance and fanout limits | none over | **4 pins** over the slew limit at slow (worst 2.913 ns against 2.507), **2 pins** over their capacitance limit at slow, no fanout miss | `runs/010-clock-rebuild.rst` |
| Macro clock lead, from the SRAM's timing | 0.82 to 0.90 ns at slow, zero or more at fast | 0.979 ns at slow, 0.408 ns at fast (`make clock-report`); SRAM setup and hold met at every corner | `runs/010-clock-rebuild.rst` |
| Clock pin slew at typical | at most 150 ps | 143 ps | `runs/010-clock-rebuild.rst` |
| Detailed routing | no violation, no overflow | 0 violations in sign-off's router check, no overflow at global route | `runs/010-clock-rebuild.rst` |
| Signal layers | Metal1 to Metal5 | every signal wire on Metal1 to Metal5 (`make top-layer`) | `runs/010-clock-rebuild.rst` |
| DRC with density | clean | **5 markers** of Slt.c.TM1 and Slt.c.TM2 on the new supply pad straps, wider than 30 um without slits; every other rule, density included, is clean | `runs/010-clock-rebuild.rst` |
| LVS, equivalence, gate-level simulation | clean | LVS, equivalence and the twelve runs on the final netlist pass | `runs/010-clock-rebuild.rst` |
| Static IR drop at the workload's power | at most 1.6% | 0.24% | `runs/010-clock-rebuild.rst` |
| IR map at 1.25 times full load, each rail fed at its six pads | at most 2% per rail | VDD 0.791%, VSS 1.011% (`runs/power/ir_map.rst`) | `runs/010-clock-rebuild.rst` |
| Core supply pads joined to the core grid | 12 of 12 | 12 of 12 (`make supply-pads`) | `runs/010-clock-rebuild.rst` |
| Idle cell power | at most 15% of full load | **17.7%** of 21.37 mW | `runs/010-clock-rebuild.rst` |
| Partial-load cell power | at most 40% of full load | **46.3%** | `runs/010-clock-rebuild.rst` |
| Macro enables low at idle | at least 99% of cycles | 100% (high in 0.00% of 4,000 idle cycles) | `runs/010-clock-rebuild.rst` |
| Flops behind clock gates | at least 90% | 97.0% of 6,402 | `runs/010-clock-rebuild.rst` |
| Scan shift, eight chains | every chain shifts | 8 of 8 chains, 6,391 flops, at 40 ns, without delays and with the layout's delays at slow and fast | `runs/010-clock-rebuild.rst` |
| Memory test on the netlist | passes, and fails on a faulty SRAM | passes without delays and with the layout's delays at slow and fast; a faulty SRAM in bank 5 reads 0x0080 | `runs/010-clock-rebuild.rst` |
| No unknown control output after reset | 0 samples | 0 of 6,748 samples | `runs/010-clock-rebuild.rst` |
| TopMetal2 spacing (TM2.bR) | no violation | 0 gaps, 185 wide parts | `runs/010-clock-rebuild.rst` |
| Pad ring against the pad list | 74 pads match | 74 of 74 (`make pad-list`) | `runs/010-clock-rebuild.rst` |
| Chip-level sign-off | SIGNOFF PASS | **SIGNOFF FAIL** | `runs/010-clock-rebuild.rst` |

## Closed and open

Closed:

- Specification, interface, floorplan, pad list, integration notes and the
  review table in `doc/`, with the revised clock plan and its review (rows
  C1 to C7).
- Python reference model and Murphi models of the bank protocol and
  pipeline (`model/`); the log checker knows `test_mode`, and every bench
  log compares clean.
- Full-size RTL of every unit with the pad ring, unit tests, and the RTL
  freeze.
- Self-checking chip testbench, twelve runs, with the locked figures met,
  the trigger latency counted from the bin's close, the reset cases of the
  requirements mapped to runs in `tb/TEST_PLAN.rst`, and coverage and
  mutants over their bars.
- Constraints by mode, floorplan, pad ring with every core supply pad
  strapped to its ring, power grid, macro placement, scan stitching, and
  the placed-design checks in CI.
- The clock tree of small buffers with its chains below the gates, the
  divider's own branch and the macro lead set from the SRAM's timing
  (`runs/009-clock-power.rst`); the clock network takes 8.55 mW at full
  load against 18.0 before.
- The back end from the clock tree through four ECO rounds to a sealed and
  filled GDS, rebuilt by make from a clean checkout at 8 threads, with
  setup and hold met in every mode and corner.
- Hand-off: views (`make views`: GDS, LEF, netlist, pad list, SDC per mode,
  SPEF and Liberty per corner with trigger arcs), power reports for idle,
  partial and full load by group and unit, the IR map of each rail
  (`runs/power/`), and scan and memory test simulations with the layout's
  delays.

Open:

- The power ratios fail on the final netlist: idle 17.7% and partial load
  46.3% of 21.37 mW, against 15% and 40%. Routing doubled the switching
  power of the clock trees against the tree stage's estimate (13.3% and
  41.6% there), most in the trees that run in every cycle: the free
  registers' tree (1.18 mW at idle), the receive tree (0.77 mW) and the
  trunk. Partial load cannot reach 40% with one wake for the merge, the
  noise banks, all accumulation banks and the window engine (review row
  C1): the accumulation unit and the window engine need wakes of their own,
  and idle banks need to handle a close marker with their clock stopped.
- Four pins are over the slew limit and two over their capacitance limit at
  the slow corner (`signoff/pending`). The last ECO round repairs against
  the wires of the round before, and its own reroute lengthens the same
  nets again. A further round that extracts and repairs only slew and
  capacitance was not run.
- The insertion delay is 6.8 ns at the slow corner, longer than the 5.0 ns
  of the first routed layout, because the small buffers are slower and the
  balancing follows the deepest gated groups.
- `routing:top_layer` is a tool row: the check counts the chip's ports,
  which are the bond pads' own TopMetal2 pins. It was tried again on this
  layout and still fails on them. `make top-layer` stands in and finds every
  signal wire on Metal1 to Metal5.
- DRC fails on Slt.c.TM1 and Slt.c.TM2 (5 markers): the straps that join
  the north and south supply pads to the core ring are 35 to 65 um wide,
  over the 30 um that the kit allows without slits. The kit's top-metal
  tables, which the straps were checked against at the floorplan, do not
  hold the slit rules. Each strap must be split into parts of at most 30 um,
  which changes the floorplan and needs the whole rebuild again.
  `signoff/pending` lists it.
- The run read the pending list of commit 2328d05, which still held a row
  for setup and hold, under which nothing failed, so it printed `slack` as
  failed too, and it had no row for DRC. The present `signoff/pending` drops
  the slack row and adds the DRC row. The whole run was not repeated with
  it.
- Two mutants that change only power (a bank gate enable and the ingest
  enable stuck at 1) still survive in sign-off's count, since sign-off
  fails a bench that reaches inside the design. `tb/gate_rules.sv` catches
  both in `make bench` (`tests/unit/run_gate_rules.sh`). Three others are
  listed with reasons in `tb/MUTANTS.rst`.
- Untested by the bench: `mbist_en` rising in mid-traffic, an alignment
  during a noise scan, and a synchronizer flop that resolves late.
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
about two hours on 8 threads: 40 min to the routed database, an hour for
the four ECO rounds, and 20 min for finishing, seal ring and fill. `make
signoff` adds about an hour for `signoff run` and 50 min for the own checks
(`runs/010-clock-rebuild.rst`). `make clock-power` splits the clock power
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
