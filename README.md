# Beluga-STM

Beluga-STM is the stream-triggered tag matcher of one port of a GPU-attached 800G
NIC. GPU kernels post receives and sends against 256 stream counters; when a
counter reaches a post's threshold the post is released, sends go to the TX engine
and receives are matched against every arriving message header, one header a
cycle. The block is one flat hard macro, `beluga_stm`, in ASAP7 at 900 MHz with
nine single-port SRAMs (fakeram), AXI4-Lite for configuration on a divided clock,
full scan and clock gating.

![routed beluga_stm](runs/beluga_stm_route_units.png)

The routed base revision of run signoff-r3. Legend: window blue, spill orange,
unexpected list green, the rest of the ordering unit purple, intake red, counter
brown, TX queue pink, registers olive, port, clock and repair buffers grey,
macros dark grey.

**Release 1.0, commit 1877945, is withdrawn for its ECO revision.** One
`make signoff SIGNOFF_FLAGS=--release` at that commit (run release-r3,
`runs/release_1_0.rst`) gave SIGNOFF PASS with the release bars for both
revisions, but only because make found every stage already built in the build
folder of runs signoff-r3 and eco-r3 and rebuilt none. The release does not
rebuild from its own checkout: `make signoff NUM_THREADS=14
SIGNOFF_FLAGS=--release` on a clean clone of 54734f8 (the same flow files),
with a build folder that began empty, gave SIGNOFF PASS for the base
`beluga_stm` and SIGNOFF FAIL for `beluga_stm_eco`: four data pins over the
90 ps slew limit at SS (worst 97.9 ps), a touched share of 1.83% against the
1.98% recorded, and `clk` insertion 350.3 ps at SS over the 350 ps limit in
the own clock check. The ECO's rounds route every signal net again after a
stop of the router (DRT-1231), so their result follows the thread count and
the machine, and the stages of runs signoff-r3 and eco-r3 were built at 8, 10
and 12 threads. Run rebuild-r1 repeats that clean rebuild at 14 threads
(`runs/release_1_0.rst`, Correction). `signoff/pending` lists the ECO
revision's failing items until a release with an incremental ECO closes them.
The base revision's SIGNOFF PASS stands.

## Targets and results

Figures come from the runs named; `runs/index.rst` has the table of runs and a
record of each. The base revision's figures come from run signoff-r3
(`runs/signoff_r3.rst`): `make signoff` in a clone that began with an empty
build folder, flow files of commit 8f8d764 (unchanged up to 8b1b26c), stages
from the clock tree on run again after two failed attempts (signoff-r1,
signoff-r2, `runs/signoff_r1_r2.rst`). The ECO revision's come from run eco-r3
(`runs/eco_r3.rst`): `make eco` and `make eco-signoff` on that base in the same
build folder, flow files of commit fba1195. Each revision's verdict is
**SIGNOFF PASS** (`beluga_stm` and `beluga_stm_eco`). The bench figures are
sign-off's, on the RTL of the freeze (40a1220), which both revisions share.

| target | limit | base, signoff-r3 | ECO revision, eco-r3 |
|---|---|---|---|
| window hit rate, `bench_window_gbps` | at least 800 Gb/s | 806.5 | 806.5 |
| coverage, lines and branches | at least 90% | 99.6%, 99.0% | 99.6%, 99.0% |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| placed cells | about 50,000 | 70,694 (WINDOW_DEPTH 24) | 71,687 |
| equivalence, RTL, gate simulation | pass | pass | pass (against the base's synthesized netlist and the unchanged RTL) |
| setup, extracted, SS | no negative slack | +39.9 ps | +36.6 ps |
| hold, extracted | no negative slack (5 ps uncertainty; ECO 10 ps) | +15.6 ps SS, +7.6 ps TT, +2.1 ps FF | +18.7 ps SS, +8.5 ps TT, +2.2 ps FF |
| max transition | 120 ps data (ECO 90 ps), 80 ps clock | no pin over (worst data 113.9 ps SS); register clock pins 42.5 ps | no pin over (worst data 89.7 ps SS); register clock pins 52.5 ps |
| insertion delay, SS | 350 ps clk, 420 ps clk_axi | 343.8 ps, 306.9 ps | 349.3 ps, 307.0 ps |
| skew | 80 ps | clk 56.0 ps SS, 45.6 ps TT, 40.2 ps FF; clk_axi 15.9 ps | clk 57.9 ps SS, 46.9 ps TT, 41.1 ps FF; clk_axi 16.0 ps |
| clock-tree pin slew, every pin | 80 ps | 71.9 ps SS, 64.7 ps TT, 62.5 ps FF | 71.6 ps SS, 64.3 ps TT, 62.4 ps FF |
| utilization | 53% at the floorplan | 53.6% at the floorplan, 58.9% routed (no limit) | 59.1% routed |
| die | 33,900 to 35,700 um2, aspect 1.27 to 1.33 | 34,820 um2, 1.29 | unchanged |
| SLVT share | at most 28% | 3.0% | 3.3% |
| hold buffers | under 8% of cell area | 2.56% (3,965 cells, 289.0 um2) | 2.63% (4,103 cells, 299.2 um2; 138 added, 10.2 um2) |
| DRC, LVS, routing | no marker | pass, no marker | pass, no marker |
| static IR drop | at most 3% | 2.1% | 2.2% |
| power, TT, test=workload | | 73.5 mW | 73.5 mW |
| scan flush, 16 chains | every flop once | pass (15,792 flops) | pass |
| touched cells | at most 3% | | 1.98%: 993 added, 251 resized, 153 moved, 0 removed |
| frozen pins, tree, logic, macros | unchanged | | pass (sign-off's frozen check and the own macro check) |

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design review table
  (`doc/design_review.rst`) and the Murphi models of the ordering rules (`make model`).
- RTL of every unit at full size, WINDOW_DEPTH 24, all nine macros behind wrappers.
  RTL freeze is declared at commit 40a1220.
- Self-checking testbench against the reference model, on the RTL and on both
  netlists; mutants and coverage in CI.
- The base revision: SIGNOFF PASS in run signoff-r3, in both modes at SS, TT and
  FF, with every own check passing (clocks, cell mix and hold buffers, floorplan,
  scan flush) and `signoff/pending` empty. The clock tree, the scan chains'
  restitch along it, the post-route repair, clean-up and threshold swap are
  described in `runs/cts_balance.rst`, `runs/scan_reorder.rst`,
  `runs/route_repair.rst` and `runs/signoff_r1_r2.rst`.
- The ECO revision (hold uncertainty 10 ps, data transition 90 ps): SIGNOFF PASS
  in run eco-r3 with every own check passing (clocks, cell mix and hold buffers,
  frozen macros, scan flush). Two scripted rounds, a clean-up of the router's
  markers and a threshold swap of five slew drivers (`runs/eco_r3.rst`).
- The hand-off views of both revisions, built and checked by `make views`, and
  the integration notes (`doc/integration.rst`) with both revisions' figures.

Open:
- Release 1.0's ECO revision fails sign-off when rebuilt from an empty build
  folder (slew at SS, the record's touched share) and its own clock check
  (`clk` insertion 350.3 ps at SS); `signoff/pending` lists the sign-off items.
- The ECO revision's `clk` insertion at SS is 349.3 ps against 350 ps, and its
  worst data slew at SS 89.7 ps against 90 ps: both pass with under 1 ps to
  spare. The tree's cells are the base's, but the router changed the wires of
  150 of its 2,272 nets while it routed the rounds' nets; which change makes
  the 5.5 ps rise in insertion was not traced.
- Each ECO round stopped on DRT-1231 and rerouted every signal net; a
  rerouting of only the touched nets has not succeeded on this layout.
- The ECO's clean-up and slew stages are redone by their scripts' dates, not by
  content hashes as the other stages are, and repeat loading lines of the
  round script (`runs/eco_r3.rst`, Weaknesses).
- Two mutants survive (18 and 106). Both change nothing at the ports, as
  `runs/bench.rst` explains, and no test answers them.

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs
rumur (Debian package).

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: sign-off lock, design, bench, coverage and mutants, the four-state reset check and its bad input, the flow through placement with the floorplan check and the early sign-off run |
| `make bench` | all testbench runs with Verilator |
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/beluga_stm/` |
| `make finish` | clock tree, routing, fill and the GDS |
| `make signoff` | the whole flow from a clean build folder, the sign-off run and the project's own checks of the base, then the ECO revision with its own sign-off and checks, then the views of both revisions (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Each part runs, and the target fails if any part failed |
| `make signoff-base` | the base revision alone: flow, sign-off and own checks |
| `make eco`, `make eco-signoff` | the ECO revision on the base's routed database in `build/beluga_stm_eco/` (two rounds that reroute only their own nets and hold the clock tree's wires, a clean-up of router markers, a threshold swap for slew, finish), and its sign-off (`signoff/beluga_stm_eco.toml`) with the own checks, the frozen-macro check and the metal check (`scripts/check_eco_metal.tcl`: signal and clock nets whose wires differ from the base's, failing on any clock net); `make eco-checks-bad` shows the macro and clock-wire checks failing on bad layouts |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode of one revision into `build/views/base/` (for the ECO: `VIEW_SOURCE=build/beluga_stm_eco VIEW_OUT=build/views/eco VIEW_CONSTRAINTS=constraints/eco_%.sdc`), each checked against the layout |
| `make checks-bad` | each own check of the routed layout on a bad input, which it must fail |
| `make route-units-image` | the routed layout with each unit in its colour (`runs/beluga_stm_route_units.png`) |
| `make model` | the Murphi models (outside CI) |

Every stage is redone when the hash of its inputs changes (scripts,
constraints, the previous stage's hash and the thread count), not their
dates. The thread count is pinned: `NUM_THREADS` is 14 by default, and the
release runs at 14; a stage built at another count is built again, since
routing and repair results follow the count.

The design is flat, so there is no flat-timing script of its own.
