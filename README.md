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

**Release 1.0, commit 1877945, is withdrawn for its ECO revision; release
1.1 is not marked.** Release 1.0's SIGNOFF PASS for both revisions (run
release-r3, `runs/release_1_0.rst`) held only because make found every stage
already built in the build folder of runs signoff-r3 and eco-r3. Rebuilt from
an empty build folder at 14 threads (run rebuild-r1 on this machine,
`runs/rebuild_r1.rst`, and the same command on another machine), the base
gives SIGNOFF PASS again, within 5 ps of signoff-r3, and the ECO revision
gives SIGNOFF FAIL: data slew over 90 ps at SS and the record's touched share.

The ECO is now an incremental ECO (run eco-r4 on rebuild-r1's base,
`runs/eco_r4.rst`): no stop on DRT-1231 (its cause is traced in
`runs/eco_drt1231.rst`), 1,906 signal nets and no clock net with other wires
than the base's, slew and hold with room. It does not pass sign-off yet: the
router keeps no corner spacing from the clock wires that it holds, and 52
markers between clock and signal nets remain (`routing`, `drc`), and `clk`
insertion at SS is 350.8 ps against the own check's 350 ps. `signoff/pending`
lists the sign-off items. The base revision's SIGNOFF PASS stands.

## Targets and results

Figures come from the runs named; `runs/index.rst` has the table of runs and a
record of each. The base revision's figures come from run signoff-r3
(`runs/signoff_r3.rst`): `make signoff` in a clone that began with an empty
build folder, flow files of commit 8f8d764 (unchanged up to 8b1b26c), stages
from the clock tree on run again after two failed attempts (signoff-r1,
signoff-r2, `runs/signoff_r1_r2.rst`). The figures of release 1.0's ECO, run eco-r3
(`runs/eco_r3.rst`) are in `runs/eco_r4.rst`, beside those of the
incremental ECO of run eco-r4, which the last column gives: `make eco` and
`make eco-signoff` at 14 threads on the base of run rebuild-r1 (rounds at
65f0942, clean-up at 3d20ae5). Verdicts: base **SIGNOFF PASS**; ECO of
eco-r4 **SIGNOFF FAIL** on `routing`, `drc` and `record` (below). The bench
figures are sign-off's, on the RTL of the freeze (40a1220), which both
revisions share.

| target | limit | base, signoff-r3 | incremental ECO, eco-r4 |
|---|---|---|---|
| window hit rate, `bench_window_gbps` | at least 800 Gb/s | 806.5 | 806.5 |
| coverage, lines and branches | at least 90% | 99.6%, 99.0% | 99.6%, 99.0% |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| placed cells | about 50,000 | 70,694 (WINDOW_DEPTH 24) | 71,975 |
| equivalence, RTL, gate simulation | pass | pass | pass (against the base's synthesized netlist and the unchanged RTL) |
| setup, extracted, SS | no negative slack | +39.9 ps | +32.2 ps |
| hold, extracted | no negative slack (5 ps uncertainty; ECO 10 ps) | +15.6 ps SS, +7.6 ps TT, +2.1 ps FF | +21.2 ps SS, +10.9 ps TT, +4.3 ps FF |
| max transition | 120 ps data (ECO 90 ps), 80 ps clock | no pin over (worst data 113.9 ps SS); register clock pins 42.5 ps | no pin over (worst data 81.0 ps SS); register clock pins 42.5 ps |
| insertion delay, SS | 350 ps clk, 420 ps clk_axi | 343.8 ps, 306.9 ps | **350.8 ps** (over; base of rebuild-r1 344.7), 307.0 ps |
| skew | 80 ps | clk 56.0 ps SS, 45.6 ps TT, 40.2 ps FF; clk_axi 15.9 ps | clk 59.7 ps SS, 48.3 ps TT, 42.3 ps FF; clk_axi 15.5 ps |
| clock-tree pin slew, every pin | 80 ps | 71.9 ps SS, 64.7 ps TT, 62.5 ps FF | 72.3 ps SS, 65.0 ps TT, 62.3 ps FF |
| utilization | 53% at the floorplan | 53.6% at the floorplan, 58.9% routed (no limit) | 59.2% routed |
| die | 33,900 to 35,700 um2, aspect 1.27 to 1.33 | 34,820 um2, 1.29 | unchanged |
| SLVT share | at most 28% | 3.0% | 3.3% |
| hold buffers | under 8% of cell area | 2.56% (3,965 cells, 289.0 um2) | 2.71% (4,239 cells, 309.1 um2; 273 added, 20.0 um2) |
| DRC, LVS, routing | no marker | pass, no marker | **fail**: 52 router markers and 18 DRC markers (sampled windows) between clock and signal wires; LVS pass |
| static IR drop | at most 3% | 2.1% | 2.2% |
| power, TT, test=workload | | 73.5 mW | 73.6 mW |
| scan flush, 16 chains | every flop once | pass (15,792 flops) | pass |
| touched cells | at most 3% | | 2.03%: 1,281 added, 89 resized, 65 moved (all 65 among the resized), 0 removed |
| frozen pins, tree, logic, macros | unchanged | | pass (sign-off's frozen check and the own macro check) |
| clock wires, metal delta | every clock wire kept | | 0 of 2,272 clock nets changed; 1,906 signal nets with other wires, 1,281 new |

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
  scan flush) and no pending item of its own. The clock tree, the scan chains'
  restitch along it, the post-route repair, clean-up and threshold swap are
  described in `runs/cts_balance.rst`, `runs/scan_reorder.rst`,
  `runs/route_repair.rst` and `runs/signoff_r1_r2.rst`.
- The base revision rebuilt from an empty build folder at 14 threads (run
  rebuild-r1): SIGNOFF PASS and every own check, within 5 ps of signoff-r3.
- The ECO as an incremental ECO (run eco-r4, `runs/eco_r4.rst`): the rounds
  route only their own nets and the nets with a wire end on a pin's M2 bar
  at a route-grid line, which was the cause of the DRT-1231 stops
  (`runs/eco_drt1231.rst`, with two site pictures); no stop in either round.
  The clock tree's wires are held while the router works and given back
  unchanged: the own metal check (`scripts/check_eco_metal.tcl`) finds 0 of
  2,272 clock nets changed, and fails on a layout with one clock wire
  changed (`make eco-checks-bad`). Slew and hold are repaired to the plan's
  ECO margins (10% and 5 ps): worst data slew 81.0 ps at SS, hold +4.3 ps at
  FF. The metal delta and sign-off's moved cells are traced (the 65 moved
  cells are resized cells that legalization moved).
- Every stage, the ECO's included, is redone when the hash of its inputs
  changes, the thread count among them (pinned at 14); the ECO's loading
  lines are shared in `flow/lib/eco_edit.tcl`.
- The hand-off views of both revisions of release 1.0's flow, built and
  checked in run rebuild-r1, and the integration notes
  (`doc/integration.rst`).

Open:
- Release 1.1 is not marked: no `make signoff SIGNOFF_FLAGS=--release` of the
  incremental ECO from an empty build folder has run, and the ECO does not
  pass sign-off yet.
- The incremental ECO fails `routing` and `drc`: the router keeps no corner
  or end-of-line spacing from clock wires held as special metal, and the
  clean-up's clearance passes stopped converging (92, 55, 54 markers), so 52
  router markers and 18 DRC markers in the sampled windows remain between
  clock and signal wires. It fails `record` too (touched share 2.03% against
  eco-r3's recorded 1.98%; not recorded until it passes). `signoff/pending`
  lists the three items.
- The incremental ECO's `clk` insertion at SS is 350.8 ps against 350 ps (own
  clock check fails), 6.1 ps over its base although every clock wire and
  tree cell is kept; which new neighbours couple was not traced.
- The incremental ECO's hold at FF, +4.3 ps by sign-off, is 0.7 ps inside
  the 5 ps margin that the rounds aimed at.
- Two runs of one commit at 14 threads on two machines gave base figures up
  to 1 ps apart, so a record taken here may not repeat elsewhere.
- The views are redone by file dates, not by content hashes.
- `flow/beluga_stm/eco_clean.tcl` parses router markers in two procedures
  with the same loop (found by the repeated-code search); left as run in
  eco-r4.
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
