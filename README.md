# Beluga-STM

Beluga-STM is the stream-triggered tag matcher of one port of a GPU-attached 800G
NIC. GPU kernels post receives and sends against 256 stream counters; when a
counter reaches a post's threshold the post is released, sends go to the TX engine
and receives are matched against every arriving message header, one header a
cycle. The block is one flat hard macro, `beluga_stm`, in ASAP7 at 900 MHz with
nine single-port SRAMs (fakeram), AXI4-Lite for configuration on a divided clock,
full scan and clock gating.

![routed beluga_stm](runs/beluga_stm_route_units.png)

The routed base revision of run release-r12. Legend: window
blue, spill orange, unexpected list green, the rest of the ordering unit
purple, intake red, counter brown, TX queue pink, registers olive, port,
clock and repair buffers grey, macros dark grey. The columns of orange,
red and green cells beside the macros' pin edges are the SRAM wrappers'
staging registers.

**Release 1.2 is commit 171a6c1** (run release-r12,
`runs/release_r12.rst`). In a clone whose build folder began empty, `make
signoff NUM_THREADS=14 SIGNOFF_FLAGS=--release` at that commit gave
**SIGNOFF PASS** for `beluga_stm` (the base revision) and for
`beluga_stm_eco` (the ECO revision), every own check of both revisions
passed, and the views of both were written and passed their checks. The
layouts were built in that folder by the parts of the same target
(`signoff-base`, `eco`, `eco-signoff` with `--record`, `views`) at the
commits that the run record names; the last run found every stage's
inputs unchanged and rebuilt nothing. The figures below come from that
run. The test command (`.ci/run`) passed on a clean clone of c76aa4a
("ci: 3 passed, 0 failed", 752 s); the commits after it change this
file and the run record only.

Release 1.1 (commit 96f2c5a, run release-r6) had four defects at its ports,
which the next section lists, and its layout was timed with both clock
pins at the same phase; release 1.2 replaces it.

## Changes since release 1.1

The RTL of release 1.1 (freeze at 40a1220) had four defects at the ports,
each mended at its cause and each with a testbench run that fails on the old
RTL at WINDOW_DEPTH 24 and 40 and passes on the new one:

| defect | mend | run |
|---|---|---|
| with the active set and the unexpected list both full, a receive that would late-match waited for room in the active set forever, and intake stopped for good | a list search starts without room; an activation that misses without room is parked, so a missed header can still take the slow path; the credit count lets one free list position reopen intake (`bstm_order`, both Murphi models) | `test=full_list` |
| a CNT_VALUE read waited for every operation ahead of it, among them releases held by a full active set, and held the AXI slave | the read no longer waits for earlier operations or for a walk or replay whose releases wait for the active set; at most 13 `clk_axi` cycles unless a walk on another counter is releasing or waits for `tx_ready` (`bstm_counter`) | `test=counter_read` |
| a hit on a receive in the append FIFO kept its place until it reached the head, so with the spill full the FIFO showed no room | a removed receive frees its place at once; age order is kept by one flop for each pair of places (`bstm_append_fifo`) | `test=append_room` |
| hits on the youngest of the oldest WINDOW_DEPTH receives, whose refill was in flight, took the slow path (0.44 headers a cycle at depth 24) | the spill reads ahead into four flop entries that the window compares beside its write register (`bstm_spill`, `bstm_window`) | `test=workload` (hits spread over the oldest WINDOW_DEPTH receives) and `test=refill_hits` |

A review of these mends (`doc/design_review.rst`, C1 to C9) found one more
latency miss, C2, now mended too: a receive that moves into a spill with
nothing unread and no read in flight goes straight to the read-ahead
buffer, so with the window full and the spill empty its header hits within
the window's 6 cycles (`bstm_spill`, `test=refill_empty_spill`, which
failed with 7 to 8 cycles before). `test=refill_hits` and
`test=refill_empty_spill` run by name (`scripts/bench.sh +test=refill_hits`)
but are not among sign-off's runs, which are at most twelve. The workload run
sends its 256 hits to receives spread over the oldest WINDOW_DEPTH with a
spill backlog, as `test=refill_hits` does with 200, and it too failed on the
old RTL (374.7 Gb/s at depth 24). `WINDOW_DEPTH=40 scripts/bench.sh` runs the bench at
depth 40. The ECO revision's sign-off reads its own locked limits
(`signoff/beluga_stm_eco.limits.toml`: hold uncertainty 10 ps on every
clock and mode, data transition 90 ps). The `clk_axi` pin may lead or lag
`clk` by 30 ps (integration notes, Clocks): the constraints of both modes
and both revisions add that offset to the uncertainty of every crossing
(`constraints/clock_offset.sdc`). The mends added 8.3% to the scan
netlist's cells, so the outline limits were derived again from the mended
netlist at 53% (35,400 to 37,200 um2), and the floorplan is sized at 53%.

The flow changed with the RTL. Each SRAM wrapper's staging registers are
placed in a strip beside the macro pins that they drive, clock leaf
clusters are at most 25 um across, hold repair reads every input 12 ps
early to cover the gap between the flow's two-corner port budgets and
sign-off's, the route repair runs again while its own extraction shows a
pin over a limit (`runs/release_r10.rst`), and the global-route stage
repairs slew before setup (`runs/release_r12.rst`). In the ECO, every
changed cell whose pin comes within an M2 pitch of clock M2 metal moves
to a clear place before its nets are routed, the clean-up acts only on
the markers that its check reports on two route-cell sizes, and the slew
stage sizes the drivers that its threshold swap leaves over the target
and routes their nets again (`runs/release_r12.rst`).

## Targets and results

The result columns come from run release-r12, release 1.2 (commit
171a6c1, 14 threads, empty build folder, `runs/release_r12.rst`): base
**SIGNOFF PASS** and ECO revision **SIGNOFF PASS**, every own check of
both passed. `runs/index.rst` has the table of runs and a record of each;
release 1.1's figures are in `runs/release_r6.rst`.

| target | limit | base | ECO revision |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS |
| window hit rate, `bench_window_gbps` | at least 800 Gb/s | 806.5 (hits spread over the oldest WINDOW_DEPTH) | 806.5 |
| coverage, lines and branches | at least 90% | 99.5%, 99.0% | 99.5%, 99.0% |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| placed cells | about 50,000 | 78,659 (WINDOW_DEPTH 24) | 80,548 |
| equivalence, RTL, gate simulation | pass | pass | pass (against the base's synthesized netlist and the unchanged RTL) |
| setup, extracted, SS | no negative slack | +9.7 ps | +6.0 ps |
| hold, extracted | no negative slack (5 ps uncertainty; ECO 10 ps) | +20.5 ps SS, +11.3 ps TT, +2.1 ps FF | +21.1 ps SS, +12.7 ps TT, +6.0 ps FF |
| max transition | 120 ps data (ECO 90 ps), 80 ps clock | no pin over (worst data 112.5 ps SS); register clock pins 38.7 ps TT | no pin over (worst data 80.9 ps SS); register clock pins 38.5 ps TT |
| insertion delay, SS | 350 ps clk, 420 ps clk_axi | 330.9 ps, 291.4 ps | 330.0 ps, 291.4 ps |
| skew | 80 ps | clk 54.9 ps SS, 43.2 ps TT, 37.2 ps FF; clk_axi 14.6 ps | clk 54.3 ps SS, 42.8 ps TT, 36.8 ps FF; clk_axi 14.5 ps |
| clock-tree pin slew, every pin | 80 ps | 61.5 ps SS, 56.2 ps TT, 56.8 ps FF | 61.6 ps SS, 56.4 ps TT, 56.4 ps FF |
| utilization | 53% at the floorplan | 53.5% at the floorplan, 59.3% routed (no limit) | 59.7% routed |
| die | 35,400 to 37,200 um2, aspect 1.27 to 1.33 | 36,319 um2 (215.568 x 168.480 um), 1.28 | unchanged |
| SLVT share | at most 28% | 2.9% | 3.3% |
| hold buffers | under 8% of cell area | 3.49% (5,887 cells, 429.2 um2) | 3.58% (6,118 cells, 446.1 um2) |
| DRC, LVS, routing | no marker | pass, no marker | pass, no marker |
| static IR drop | at most 3% | 1.29% | 1.29% |
| power, TT, test=workload | | 74.2 mW | 74.2 mW |
| scan flush, 16 chains | every flop once | pass (16,516 flops) | pass (16,516 flops) |
| touched cells | at most 3% | | 2.57%: 1,889 added, 75 resized, 56 moved (all 56 among the resized), 0 removed |
| frozen pins, tree, logic, macros | unchanged | | pass (sign-off's frozen check and the own macro check) |
| clock wires, metal delta | every clock wire kept | | 0 of 2,342 clock nets changed; 1,779 signal nets with other wires, 1,889 new |

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and
  the Murphi models of the ordering rules (`make model`: messages 6,412,168
  states, pipeline 11,157,712 states, no error, on the main line's rules).
- The four port defects of release 1.1 (full list, counter read, append
  FIFO room, refill hits), mended in the RTL with a testbench run each that
  fails on the old RTL at WINDOW_DEPTH 24 and 40; the workload's figure
  comes from hits spread over the oldest WINDOW_DEPTH receives. Review
  finding C2 (a receive through an empty spill) is mended too, and
  `test=refill_empty_spill` passes.
- Release 1.2 (run release-r12): both revisions signed off at their own
  limits, with the floorplan at 53% inside the outline limits, their own
  checks and their views, from an empty build folder.
- The ECO revision keeps every clock wire of the base, and its clean-up
  leaves no marker between clock and signal wires: sign-off's routing
  check passes on it.
- The documents settle the AXI slave's ordering and latencies (one
  transaction at a time for reads and writes together, 11 `clk_axi` cycles
  for an idle CNT_VALUE read, at most 13 with releases waiting for the
  active set), unmapped writes, STAT_RELEASE, ERROR clears, the way cycles
  are counted (a window hit gives `res_valid` 5 cycles after its transfer,
  the readies rise 260 cycles after the core reset) and the reset rule of a
  counter read left running.
- The ECO revision's sign-off reads its own locked limits, and the clock pin
  offset (30 ps either way) is in the constraints of both modes and both
  revisions.
- Every own check fails on its bad input on release-r12's layouts and
  views (`make checks-bad`, `eco-checks-bad`, and `views-bad` for both
  revisions; `runs/release_r12.rst`).
- Self-checking testbench against the reference model, on the RTL and on both
  netlists; mutants and coverage in CI. Three survivors of the current draw
  (10, 18, 105) are equivalent at the ports (`runs/bench.rst`).

Open:
- The review of the mends (`doc/design_review.rst`, C1 to C9) leaves C4 to
  C7 open. C9 stays as a limit of the rule: a full list of unmatched headers,
  a full active set and a parked activation that matches none of them wait
  until a core reset.
- The base built twice. From one global-route database the later stages
  repeat byte for byte, but two builds of one commit still differ (4.2 ps
  of setup between release-r7 and release-r8), because the repairs in the
  clock-tree and global-route stages number their new objects differently
  from run to run (`runs/base_repeat.rst`).

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs
rumur (Debian package).

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: sign-off lock, design, bench, coverage and mutants, the four-state reset check and its bad input, the flow through placement with the floorplan check and the early sign-off run |
| `make bench` | all testbench runs with Verilator (`WINDOW_DEPTH=40 scripts/bench.sh` at another depth) |
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/beluga_stm/` |
| `make finish` | clock tree, routing, fill and the GDS |
| `make signoff` | the whole flow from a clean build folder; once the base layout is built, the base's sign-off run, own checks and views run beside the ECO revision with its own sign-off, checks and views (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Each part runs, and the target fails if any part failed |
| `make signoff-base` | the base revision alone: flow, sign-off and own checks |
| `make eco`, `make eco-signoff` | the ECO revision on the base's routed database in `build/beluga_stm_eco/` (three rounds that move their changed cells off clock M2 metal, reroute only their own nets and hold the clock tree's wires as FIXED wires, the first two beside keep-outs along the clock wires, a clean-up of the router markers that its check reports on two route-cell sizes, a threshold swap for slew and a stronger buffer where the swap falls short, finish), and its sign-off (`signoff/beluga_stm_eco.toml`) with the own checks, the frozen-macro check and the metal check (`scripts/check_eco_metal.tcl`: signal and clock nets whose wires differ from the base's, failing on any clock net, and the coupling between clock and signal nets added and removed, from both extractions); `make eco-checks-bad` shows the macro and clock-wire checks failing on bad layouts, the metal check failing on an extraction without nets and the clock-wire hold stopping on a clock net without its wire |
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
