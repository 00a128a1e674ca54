# Beluga-STM

Beluga-STM is the stream-triggered tag matcher of one port of a GPU-attached 800G
NIC. GPU kernels post receives and sends against 256 stream counters; when a
counter reaches a post's threshold the post is released, sends go to the TX engine
and receives are matched against every arriving message header, one header a
cycle. The block is one flat hard macro, `beluga_stm`, in ASAP7 at 900 MHz with
nine single-port SRAMs (fakeram), AXI4-Lite for configuration on a divided clock,
full scan and clock gating.

![routed beluga_stm](runs/beluga_stm_route_units.png)

The routed base revision of run release-r11 (the mended RTL, signed off). Legend: window
blue, spill orange, unexpected list green, the rest of the ordering unit
purple, intake red, counter brown, TX queue pink, registers olive, port,
clock and repair buffers grey, macros dark grey. The columns of orange,
red and green cells beside the macros' pin edges are the SRAM wrappers'
staging registers.

**Release 1.1 is commit 96f2c5a** (run release-r6, `runs/release_r6.rst`)
and it is still the release: one `make signoff NUM_THREADS=14
SIGNOFF_FLAGS=--release` in a fresh clone whose build folder began empty
gave **SIGNOFF PASS** for `beluga_stm` and for `beluga_stm_eco`, every own
check of both revisions passed, and the views of both were written and
passed their checks. Its RTL has the four port defects that the next
section lists, and its layout was timed with both clock pins at the same
phase.

The main line mends those defects. **Its base revision is signed off**:
run release-r11 of commit ce55db3 (`runs/release_r11.rst`), `make
signoff-base NUM_THREADS=14 SIGNOFF_FLAGS=--record` in a fresh clone whose
build folder began empty, gave **SIGNOFF PASS** for `beluga_stm` (28
passed), and every own check of the base passed. With that record
committed (cc5dee7), `signoff run signoff/beluga_stm.toml --release` on the
same layout gave **SIGNOFF PASS** too (29 passed), and `make views` wrote
the base's views and passed their checks. The picture above is that
layout. **Its ECO revision is not built or signed off**: no ECO has run on
release-r11's base, and the ECO's clean-up still leaves markers between
clock and signal wires (see Open). The figures below come from release-r11
unless they name another run. The test command (`.ci/run`) passed on a
clean clone of e0837d0 ("ci: 3 passed, 0 failed", 824 s); the commits
after it change only this file.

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
depth 40. The ECO revision's sign-off now reads its own locked limits
(`signoff/beluga_stm_eco.limits.toml`: hold uncertainty 10 ps on every
clock and mode, data transition 90 ps). The `clk_axi` pin may lead or lag
`clk` by 30 ps (integration notes, Clocks): the constraints of both modes
and both revisions add that offset to the uncertainty of every crossing
(`constraints/clock_offset.sdc`). The mends added 7.7% to the scan
netlist's cells and C2's select 0.6% more, so the floorplan sizes the core
at 54.5% utilization in place of 53%, which keeps the die inside its
outline limits (`runs/floorplan_mends.rst`, `runs/release_r10.rst`).

The flow changed with the RTL. Each SRAM wrapper's staging registers are
placed in a strip beside the macro pins that they drive, clock leaf
clusters are at most 25 um across, hold repair reads every input 12 ps
early to cover the gap between the flow's two-corner port budgets and
sign-off's, and the route repair runs again while its own extraction shows
a pin over a limit (`runs/release_r10.rst`).

## Targets and results

The first two result columns come from run release-r6, release 1.1 (commit
96f2c5a, 14 threads, empty build folder, `runs/release_r6.rst`): base
**SIGNOFF PASS**, ECO revision **SIGNOFF PASS**, every own check of both
passed, on the RTL of the freeze (40a1220) with its bench. The last two
columns are base revisions of the mended RTL with its bench, each from an
empty build folder at 14 threads: run release-r10 (commit bab2f65, the
flow changes above, floorplan at 54%, `runs/release_r10.rst`) and run
release-r11 (commit ce55db3, floorplan at 54.5%, `runs/release_r11.rst`).
Bold marks a miss. `runs/index.rst` has the table of runs and a record of
each.

| target | limit | base, release-r6 | ECO revision, release-r6 | base, release-r10 | base, release-r11 |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | **FAIL** (die area alone) | **PASS** (with `--record`, then with `--release`) |
| window hit rate, `bench_window_gbps` | at least 800 Gb/s | 806.5 (every hit on the oldest receive) | 806.5 | 806.5 (hits spread over the oldest WINDOW_DEPTH) | 806.5 (as release-r10) |
| coverage, lines and branches | at least 90% | 99.6%, 99.0% | 99.6%, 99.0% | 99.5%, 99.0% | 99.5%, 99.0% |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| placed cells | about 50,000 | 70,694 (WINDOW_DEPTH 24) | 71,966 | 78,032 | 78,106 |
| equivalence, RTL, gate simulation | pass | pass | pass (against the base's synthesized netlist and the unchanged RTL) | pass | pass |
| setup, extracted, SS | no negative slack | +37.1 ps | +35.7 ps | +36.2 ps | +13.8 ps |
| hold, extracted | no negative slack (5 ps uncertainty; ECO 10 ps) | +14.5 ps SS, +6.2 ps TT, +2.6 ps FF | +21.0 ps SS, +11.2 ps TT, +4.80 ps FF | +22.2 ps SS, +11.0 ps TT, +2.3 ps FF | +19.3 ps SS, +9.6 ps TT, +2.5 ps FF |
| max transition | 120 ps data (ECO 90 ps), 80 ps clock | no pin over (worst data 113.6 ps SS); register clock pins 42.9 ps | no pin over (worst data 81.0 ps SS); register clock pins 43.3 ps | no pin over (worst data 111.2 ps SS); register clock pins 46.2 ps TT | no pin over (worst data 112.2 ps SS); register clock pins 40.3 ps TT |
| insertion delay, SS | 350 ps clk, 420 ps clk_axi | 345.1 ps, 307.1 ps | 349.1 ps, 307.1 ps | 347.0 ps, 315.8 ps | 336.5 ps, 316.6 ps |
| skew | 80 ps | clk 57.7 ps SS, 46.9 ps TT, 41.3 ps FF; clk_axi 15.6 ps | clk 59.9 ps SS, 49.0 ps TT, 43.3 ps FF; clk_axi 15.6 ps | clk 57.3 ps SS, 48.8 ps TT, 44.6 ps FF; clk_axi 26.8 ps | clk 64.4 ps SS, 54.5 ps TT, 49.8 ps FF; clk_axi 23.6 ps |
| clock-tree pin slew, every pin | 80 ps | 71.9 ps SS, 64.7 ps TT, 62.3 ps FF | 71.9 ps SS, 64.7 ps TT, 62.4 ps FF | **84.4 ps SS, 80.4 ps TT, 80.7 ps FF** (four pins at SS, at the pool macros' clock buffers) | 66.4 ps SS, 62.7 ps TT, 62.9 ps FF |
| utilization | 53% at the floorplan | 53.6% at the floorplan, 58.9% routed (no limit) | 59.2% routed | **54.5%** at the floorplan (sized at 54%), 60.1% routed | **55.0%** at the floorplan (sized at 54.5%), 60.8% routed |
| die | 33,900 to 35,700 um2, aspect 1.27 to 1.33 | 34,820 um2, 1.29 | unchanged | **35,710 um2**, 1.29 | 35,350 um2, 1.28 |
| SLVT share | at most 28% | 3.0% | 3.3% | 2.8% | 2.9% |
| hold buffers | under 8% of cell area | 2.56% (3,966 cells, 289.1 um2) | 2.69% (4,211 cells, 307.1 um2) | 3.11% (5,228 cells, 381.1 um2) | +19.3 ps SS, +9.6 ps TT, +2.5 ps FFBUF |
| DRC, LVS, routing | no marker | pass, no marker | pass, no marker | pass, no marker | pass, no marker |
| static IR drop | at most 3% | 2.1% | 2.2% | 1.6% | 1.2% |
| power, TT, test=workload | | 73.5 mW | 73.6 mW | 74.0 mW | 73.8 mW |
| scan flush, 16 chains | every flop once | pass (15,792 flops) | pass (15,792 flops) | pass (16,516 flops) | pass (16,516 flops) |
| touched cells | at most 3% | | 2.01%: 1,272 added, 87 resized, 60 moved (all 60 among the resized), 0 removed | | |
| frozen pins, tree, logic, macros | unchanged | | pass (sign-off's frozen check and the own macro check) | | |
| clock wires, metal delta | every clock wire kept | | 0 of 2,272 clock nets changed; 1,298 signal nets with other wires, 1,272 new | | |

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and
  the Murphi models of the ordering rules (`make model`: messages 6,412,168
  states, pipeline 11,157,712 states, no error, on the main line's rules).
- The four port defects of release 1.1 (full list, counter read, append
  FIFO room, refill hits), mended in the RTL with a testbench run each that
  fails on the old RTL at WINDOW_DEPTH 24 and 40; the workload's figure
  now comes from hits spread over the oldest WINDOW_DEPTH receives. Review
  finding C2 (a receive through an empty spill) is mended too, and
  `test=refill_empty_spill` passes.
- The mended RTL's base revision: run release-r11 (ce55db3) gave SIGNOFF
  PASS and passed every own check (`runs/release_r11.rst`). The flow
  changes of release-r10 took away release-r9's misses (clock insertion
  and skew, register clock pin slew, 22 data pins over 120 ps, hold at FF
  on two scan inputs); release-r10 still had four clock-tree pins at
  84.4 ps, over the 80 ps of the own check, which release-r11 did not have
  (`runs/release_r10.rst`).
- The documents settle the AXI slave's ordering and latencies (one
  transaction at a time for reads and writes together, 11 `clk_axi` cycles
  for an idle CNT_VALUE read, at most 13 with releases waiting for the
  active set), unmapped writes, STAT_RELEASE, ERROR clears, the way cycles
  are counted (a window hit gives `res_valid` 5 cycles after its transfer,
  the readies rise 260 cycles after the core reset) and the reset rule of a
  counter read left running.
- The ECO revision's sign-off reads its own locked limits, and the clock pin
  offset (30 ps either way) is in the constraints of both modes and both
  revisions. Run offset-trial (`runs/release_r9.rst`) gave SIGNOFF PASS for
  a base of the old RTL under the offset constraints.
- The ECO clean-up makes its marker obstructions after its incremental
  global route, which had ripped up four clock wires in release-r8, and
  holding the clock wires now stops on a clock net that has lost its wire
  (`tests/cases/eco_clock_wire_lost.tcl`, part of `make eco-checks-bad`,
  run by hand on offset-trial's base and ECO layouts: it stops on
  `clk_pin23747`, and the unchanged base holds all 2,272 clock nets); in run
  offset-trial the clean-up left every net routed and every clock wire in
  place. The last ECO round routes without the clock keep-outs: in run
  offset-trial it left no data pin over 90 ps and hold at +6.04 ps on its
  own extraction, and the slew stage then left none over 81 ps.
- Self-checking testbench against the reference model, on the RTL and on both
  netlists; mutants and coverage in CI. Three survivors of the current draw
  (10, 18, 105) are equivalent at the ports (`runs/bench.rst`).
- Release 1.1 (96f2c5a, run release-r6): both revisions signed off, their
  own checks and their views, from an empty build folder. Its ECO is an
  incremental ECO that keeps every clock wire of the base (`runs/eco_r5.rst`,
  `runs/release_r6.rst`).
- Every own check fails on its bad input on the layouts of release 1.1
  and of release-r5 (`make checks-bad`, `eco-checks-bad`, and `views-bad`
  for both revisions; `runs/release_r6.rst`, `runs/release_r5.rst`).

Open:
- The ECO revision of the mended RTL. No ECO has run on release-r11's
  base. On release-r10's base (which failed its die area by 10 um2) the
  three ECO rounds left setup at +20.8 ps, hold at +6.02 ps and 19 data
  pins over 90 ps on their own extraction, with 1,953 cells added and 96
  resized (2.6%); the clean-up then found 14 markers between clock and
  signal wires at its first check and was stopped by the kernel for memory
  (`runs/release_r10.rst`).
- The review of the mends (`doc/design_review.rst`, C1 to C9) leaves C4 to
  C7 open. C9 stays as a limit of the rule: a full list of unmatched headers,
  a full active set and a parked activation that matches none of them wait
  until a core reset.
- Utilization: the floorplan is sized at 54.5% (55.0% measured), one and
  a half points over the requirements' 53%, because the mends added 8.3%
  of cells and at 53% the die would pass its 35,700 um2 outline limit
  (`runs/floorplan_mends.rst`, `runs/release_r10.rst`).
- The record (`runs/signoff.csv`) holds release-r11's base figures and
  still release 1.1's for the ECO revision.
- ECO clean-up markers. In run offset-trial three clearance passes left
  seven markers between clock and signal wires (three corner spacings,
  four shorts on M2 to M4), as release-r7 and release-r8 left three. Its
  ECO sign-off, with the ECO's own locked limits, then passed slack and
  electrical (hold +5.3 ps at FF, `clk` insertion 1.3 ps under its base)
  and failed routing and LVS on those shorts and one corner spacing, and
  the record on the touched share (2.61%). Routing each marker's clock and
  signal nets again in a session of their own was tried on offset-trial's
  layout and broke the wires of nets that it did not touch (78,644 markers
  after it against 282 before); the cause was not found
  (`runs/release_r10.rst`).
- Clock coupling, hold and slew of the ECO (the aims of release 1.2:
  `clk` insertion at most 2 ps over the base, hold at FF at least +5 ps,
  data slew at most 81 ps) were never shown in a signed-off ECO. Release-r8
  reached 1.4 ps and +6.01 ps after its third round but stopped in the
  clean-up (`runs/release_r8.rst`).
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
| `make eco`, `make eco-signoff` | the ECO revision on the base's routed database in `build/beluga_stm_eco/` (three rounds that reroute only their own nets and hold the clock tree's wires as FIXED wires, the first two beside keep-outs along the clock wires, a clean-up of router markers, a threshold swap for slew, finish), and its sign-off (`signoff/beluga_stm_eco.toml`) with the own checks, the frozen-macro check and the metal check (`scripts/check_eco_metal.tcl`: signal and clock nets whose wires differ from the base's, failing on any clock net, and the coupling between clock and signal nets added and removed, from both extractions); `make eco-checks-bad` shows the macro and clock-wire checks failing on bad layouts, the metal check failing on an extraction without nets and the clock-wire hold stopping on a clock net without its wire |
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
