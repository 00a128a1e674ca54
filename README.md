# Beluga-STM

Beluga-STM is the stream-triggered tag matcher of one port of a GPU-attached 800G
NIC. GPU kernels post receives and sends against 256 stream counters; when a
counter reaches a post's threshold the post is released, sends go to the TX engine
and receives are matched against every arriving message header, one header a
cycle. The block is one flat hard macro, `beluga_stm`, in ASAP7 at 900 MHz with
nine single-port SRAMs (fakeram), AXI4-Lite for configuration on a divided clock,
full scan and clock gating.

![routed beluga_stm](runs/beluga_stm_route_units.png)

The routed base revision of run release-r8. Legend: window
blue, spill orange, unexpected list green, the rest of the ordering unit
purple, intake red, counter brown, TX queue pink, registers olive, port,
clock and repair buffers grey, macros dark grey.

**Release 1.1 is commit 96f2c5a** (run release-r6, `runs/release_r6.rst`),
and it is still the release: one `make signoff NUM_THREADS=14
SIGNOFF_FLAGS=--release` in a fresh clone whose build folder began empty
gave **SIGNOFF PASS** for `beluga_stm` and for `beluga_stm_eco`, every own
check of both revisions passed, and the views of both were written and
passed their checks. The table below is that run's.

Release 1.2 is not made. It is to give the ECO revision room on `clk`
insertion (at most 2 ps over its base), hold at FF (+5 ps) and data slew
(81 ps). Two release runs were tried. Release-r7 (commit aa2f64f,
`runs/release_r7.rst`) was cut off when its machine was shut down during
the ECO's sign-off; its slew stage had left 93.9 ps, over the 90 ps limit.
Release-r8 (commit 0a2901e, `runs/release_r8.rst`) gave SIGNOFF PASS for
the base, and its ECO reached `clk` insertion 1.4 ps over the base and
hold +6.01 ps after its third round (the round's own extraction), but
stopped in the clean-up, whose three passes did not clear three markers
between clock and signal wires and which left four clock nets without
their wires. Its ECO revision was not signed off.

Release 1.0 (commit 1877945) is withdrawn for its ECO revision: its SIGNOFF
PASS (run release-r3, `runs/release_1_0.rst`) held only because make found
every stage already built, and rebuilt from an empty build folder (run
rebuild-r1, `runs/rebuild_r1.rst`) that ECO revision fails. The ECO is now
an incremental ECO that keeps every clock wire of the base: the rounds route
only their own nets, the clock tree's wires are held as FIXED wires of their
own nets so that the router keeps every rule from them (`runs/eco_r5.rst`),
and since commit aa2f64f the tracks beside every clock wire on M3 to M7 are
kept clear while the ECO's nets route, so that the ECO adds almost no
coupling to the tree (`runs/eco_keepout.rst`). The keep-outs are not
yet in a release.

## Targets and results

Both columns come from run release-r6, release 1.1 (commit 96f2c5a, 14
threads, empty build folder, `runs/release_r6.rst`); `runs/index.rst` has
the table of runs and a record of each. Verdicts: base **SIGNOFF PASS**,
ECO revision **SIGNOFF PASS**, every own check of both passed. The base's
earlier record run is signoff-r3 (`runs/signoff_r3.rst`); runs eco-r3
(release 1.0), eco-r4, eco-r5 and the release runs are compared in
`runs/eco_r5.rst` and `runs/release_r6.rst`. The bench figures are
sign-off's, on the RTL of the freeze (40a1220), which both revisions share.

| target | limit | base, release-r6 | ECO revision, release-r6 |
|---|---|---|---|
| window hit rate, `bench_window_gbps` | at least 800 Gb/s | 806.5 | 806.5 |
| coverage, lines and branches | at least 90% | 99.6%, 99.0% | 99.6%, 99.0% |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| placed cells | about 50,000 | 70,694 (WINDOW_DEPTH 24) | 71,966 |
| equivalence, RTL, gate simulation | pass | pass | pass (against the base's synthesized netlist and the unchanged RTL) |
| setup, extracted, SS | no negative slack | +37.1 ps | +35.7 ps |
| hold, extracted | no negative slack (5 ps uncertainty; ECO 10 ps) | +14.5 ps SS, +6.2 ps TT, +2.6 ps FF | +21.0 ps SS, +11.2 ps TT, +4.80 ps FF |
| max transition | 120 ps data (ECO 90 ps), 80 ps clock | no pin over (worst data 113.6 ps SS); register clock pins 42.9 ps | no pin over (worst data 81.0 ps SS); register clock pins 43.3 ps |
| insertion delay, SS | 350 ps clk, 420 ps clk_axi | 345.1 ps, 307.1 ps | 349.1 ps, 307.1 ps |
| skew | 80 ps | clk 57.7 ps SS, 46.9 ps TT, 41.3 ps FF; clk_axi 15.6 ps | clk 59.9 ps SS, 49.0 ps TT, 43.3 ps FF; clk_axi 15.6 ps |
| clock-tree pin slew, every pin | 80 ps | 71.9 ps SS, 64.7 ps TT, 62.3 ps FF | 71.9 ps SS, 64.7 ps TT, 62.4 ps FF |
| utilization | 53% at the floorplan | 53.6% at the floorplan, 58.9% routed (no limit) | 59.2% routed |
| die | 33,900 to 35,700 um2, aspect 1.27 to 1.33 | 34,820 um2, 1.29 | unchanged |
| SLVT share | at most 28% | 3.0% | 3.3% |
| hold buffers | under 8% of cell area | 2.56% (3,966 cells, 289.1 um2) | 2.69% (4,211 cells, 307.1 um2) |
| DRC, LVS, routing | no marker | pass, no marker | pass, no marker |
| static IR drop | at most 3% | 2.1% | 2.2% |
| power, TT, test=workload | | 73.5 mW | 73.6 mW |
| scan flush, 16 chains | every flop once | pass (15,792 flops) | pass (15,792 flops) |
| touched cells | at most 3% | | 2.01%: 1,272 added, 87 resized, 60 moved (all 60 among the resized), 0 removed |
| frozen pins, tree, logic, macros | unchanged | | pass (sign-off's frozen check and the own macro check) |
| clock wires, metal delta | every clock wire kept | | 0 of 2,272 clock nets changed; 1,298 signal nets with other wires, 1,272 new |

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
- The base revision rebuilt from an empty build folder at 14 threads (runs
  rebuild-r1, release-r4, release-r5 and release-r6): SIGNOFF PASS and
  every own check, within 5 ps of signoff-r3.
- The ECO as an incremental ECO (runs eco-r4, eco-r5 and release-r4 to
  release-r6, `runs/eco_r4.rst`, `runs/eco_r5.rst`, `runs/release_1_1.rst`,
  `runs/release_r5.rst`, `runs/release_r6.rst`): the rounds
  route only their own nets and the nets with a wire end on a pin's M2 bar
  at a route-grid line, which was the cause of the DRT-1231 stops
  (`runs/eco_drt1231.rst`, with two site pictures); no stop in any round.
  The clock tree's wires are held as FIXED wires of their own nets while
  the router works, so that it keeps every rule from them and never rips
  one up, and are given back unchanged: the own metal check
  (`scripts/check_eco_metal.tcl`, patches included) finds 0 of 2,272 clock
  nets changed, and fails on a layout with one clock wire changed
  (`make eco-checks-bad`, run eco-r5). Sign-off's `routing` and `drc` find
  no marker (eco-r4 left 52 at clock wires). The metal delta and sign-off's
  moved cells are traced (the moved cells are resized cells that
  legalization moved). The clean-up clears every marker between a clock
  net and a signal net that the check in a session of its own finds,
  keeping the rerouted nets out of the markers' boxes (96f2c5a). In
  release 1.1 the ECO revision gives SIGNOFF PASS and passes every own
  check.
- Every stage, the ECO's and the views' included, is redone when the hash
  of its inputs changes, the thread count among them (pinned at 14); the
  ECO's loading lines are shared in `flow/lib/eco_edit.tcl`, and one reader
  serves every use of the router's markers in the clean-up.
- Release 1.1: one uninterrupted release run (release-r6) signs off both
  revisions, their own checks and their views.
- The hand-off views of both revisions, built and checked in runs
  release-r4, release-r5 and release-r6, and the integration notes
  (`doc/integration.rst`).
- Every own check fails on its bad input on the layouts of release 1.1
  and of release-r5 (`make checks-bad`, `eco-checks-bad`, and `views-bad`
  for both revisions; `runs/release_r6.rst`, `runs/release_r5.rst`).

Open:
- Release 1.2 is not made (see above). Release 1.1's ECO revision stays
  the hand-off, with `clk` insertion 349.1 ps at SS (4.0 ps over its base,
  0.9 ps under the specification's 350 ps), hold +4.80 ps at FF and a
  worst data slew of 81.0 ps.
- Clock coupling. Since aa2f64f the ECO's nets route with the tracks
  beside every clock wire on M3 to M7 kept clear (two tracks in aa2f64f,
  the nearest one since 0a2901e), and the metal check reports the coupling
  to clock nets that the ECO adds and removes. Trial ko-b (two tracks, a
  whole ECO on release 1.1's base) read `clk` 345.4 ps over a 345.1 ps
  base, and release-r8 (one track) 346.0 ps after its third round over a
  344.6 ps base (`clk_axi` 307.1 over 307.0 ps). No ECO with keep-outs has
  been signed off yet, and a keep-out that touches a pin's access is
  dropped (117 to 121 of about 15,500 a route in release-r8).
- Hold and slew. The leftover-hold pass now takes every endpoint under the
  rounds' margin (aa2f64f), and a third round repairs on the second
  round's routed extraction (0a2901e). In release-r7 the second round's
  route left hold at 3.12 ps and the slew stage 93.9 ps, over the 90 ps
  limit. In release-r8 the third round's route left hold at +6.01 ps and
  4 data pins over 90 ps (worst 92.2 ps at `place20364/A`), none of them
  among the second round's 3; we read this as each route pushing other
  nets near the limit over it. The ECO did not get to its slew stage. Neither aim has been shown in a signed-off ECO.
- ECO clean-up. In release-r8 three passes with the rerouted nets kept out
  of the markers' boxes left three markers between clock and signal wires
  on M3 (two corner spacings, one end-of-line keep-out), two of them at the
  places that release-r7's clean-up also left, and the stage then stopped
  on open nets. The clean-up run again on a copy of that run's round-3
  layout, listing them, showed four clock nets whose wires the clean-up
  had removed; the clock-wire hold checks only clock nets that still have
  a wire, so it did not stop there. A third run showed the step: the
  incremental global route of the first clearance pass, which, unlike the
  rounds' and the first marker pass's, starts after the pass has put
  obstructions over the markers' boxes (`runs/release_r8.rst`). Moving those obstructions
  after the global route is not yet tried.
- The base built twice. Mirroring in the clock-tree stage now repeats
  (dddf836), and from one global-route database the later stages repeat
  byte for byte, but two builds still differ by 4.2 ps of setup and 0.8 ps
  of hold at FF, because the repairs in the clock-tree and global-route
  stages number their new objects differently from run to run, an order
  that we infer the later stages follow (`runs/base_repeat.rst`).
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
| `make eco`, `make eco-signoff` | the ECO revision on the base's routed database in `build/beluga_stm_eco/` (three rounds that reroute only their own nets beside keep-outs along the clock wires and hold the clock tree's wires as FIXED wires, a clean-up of router markers, a threshold swap for slew, finish), and its sign-off (`signoff/beluga_stm_eco.toml`) with the own checks, the frozen-macro check and the metal check (`scripts/check_eco_metal.tcl`: signal and clock nets whose wires differ from the base's, failing on any clock net, and the coupling between clock and signal nets added and removed, from both extractions); `make eco-checks-bad` shows the macro and clock-wire checks failing on bad layouts and the metal check failing on an extraction without nets |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode of one revision into `build/views/base/` (for the ECO: `VIEW_SOURCE=build/beluga_stm_eco VIEW_OUT=build/views/eco VIEW_CONSTRAINTS=constraints/eco_%.sdc`), each checked against the layout |
| `make checks-bad` | each own check of the routed layout on a bad input, which it must fail |
| `make route-units-image` | the routed layout with each unit in its colour (`runs/beluga_stm_route_units.png`) |
| `make model` | the Murphi models (outside CI) |

Every stage, the views included, is redone when the hash of its inputs
changes (scripts, constraints, the previous stage's or the revision's
results, and the thread count), not their dates. The thread count is
pinned: `NUM_THREADS` is 14 by default, and the release runs at 14; a stage
built at another count is built again, since routing and repair results
follow the count.

Builds of one commit at 14 threads gave different base figures (up to
0.8 ps apart in runs rebuild-r1 and release-r4 to release-r6, and 4.2 ps of
setup between release-r7 and release-r8). The first stage whose results
parted was the clock tree's, at OpenROAD's `optimize_mirroring`, whose
order follows the nets' addresses in memory; mirroring now runs in a
process of its own on the stage's DEF, and four builds since gave the same
DEF and route guides through global routing. The database files still
differ there, because the tool's repairs in the clock-tree and
global-route stages number their new buffers and nets differently from
run to run. From one global-route database, detailed routing and every
later base stage repeat byte for byte, so the spread that is left comes in
with that numbering, a tool step that takes no seed (`runs/base_repeat.rst`).

The design is flat, so there is no flat-timing script of its own.
