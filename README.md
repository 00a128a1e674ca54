# Beluga-STM

Beluga-STM is the stream-triggered tag matcher of one port of a GPU-attached 800G
NIC. GPU kernels post receives and sends against 256 stream counters; when a
counter reaches a post's threshold the post is released, sends go to the TX engine
and receives are matched against every arriving message header, one header a
cycle. The block is one flat hard macro, `beluga_stm`, in ASAP7 at 900 MHz with
nine single-port SRAMs (fakeram), AXI4-Lite for configuration on a divided clock,
full scan and clock gating.

![placed beluga_stm](runs/beluga_stm_place.png)

The picture is the placed design of run place-d24: the window in blue on the
west side, the macros in dark grey, each other unit in its own colour.

## Targets and results

Figures come from the runs named; `runs/index.rst` has the table of runs and a
record of each. The bench figures come from commit 40a1220 (RTL freeze) and its
tests from bba6071; the flow and sign-off figures come from run signoff-d24, a
rebuild of commit 5012a6d from a clean clone (`make signoff`).

| target | limit | measured | run |
|---|---|---|---|
| window hit rate, `bench_window_gbps` | at least 800 Gb/s | 806.5 (1.000 hits a cycle over 256 hits) | signoff-d24 |
| header to result, window hit | at most 6 cycles | 4 | signoff-d24 |
| threshold crossing to visible receive | at most 7 cycles | 4 | signoff-d24 |
| coverage, lines and branches | at least 90% | 99.6%, 99.0% | signoff-d24 |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff-d24 |
| placed cells | about 50,000 | 63,922 at placement, 76,460 routed (WINDOW_DEPTH 24) | signoff-d24 |
| setup, extracted, SS | no negative slack | +19.3 ps | signoff-d24 |
| hold, extracted | no negative slack | -7.3 ps SS, -3.1 ps TT, -2.2 ps FF (clk to clk_axi) | signoff-d24 |
| max transition | 120 ps data, 80 ps clock (60 ps at TT) | 25 data pins up to 134.5 ps; clock pins up to 112.0 ps | signoff-d24 |
| insertion delay, SS | 350 ps clk, 420 ps clk_axi | 361.0 ps, 336.0 ps | signoff-d24 |
| skew | 80 ps | clk 104.6 ps SS, 88.4 ps TT, 80.3 ps FF; clk_axi 11.7 ps | signoff-d24 |
| utilization | 53% at the floorplan | 53.6% at the floorplan, 60.1% routed (no limit) | signoff-d24 |
| SLVT share | at most 28% | 2.6% | signoff-d24 |
| hold buffers | under 8% of cell area | 6.34% | signoff-d24 |
| DRC | no marker | none from the deck (75 of 374 windows); 1 router marker | signoff-d24 |
| static IR drop | at most 3% | 2.3% VDD, 2.0% VSS | signoff-d24 |
| power, TT, test=workload | | 73.5 mW | signoff-d24 |
| scan flush, 16 chains | every flop once | pass (15,792 flops) | signoff-d24 |
| ECO revision | hold 10 ps, data slew 90 ps | not started | |

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design review table
  (`doc/design_review.rst`) and the Murphi models of the ordering rules (`make model`).
- RTL of every unit at full size, WINDOW_DEPTH 24, all nine macros behind wrappers.
  RTL freeze is declared at commit 40a1220. A later RTL change needs a reason
  from a report, a review or a failing test.
- Self-checking testbench against the reference model: nine runs pass on the RTL
  and on both netlists. Mutants pass their bars and coverage is measured, both in
  CI.
- A whole sign-off run on the routed full-size design, rebuilt from a clean clone
  with `make signoff` (run signoff-d24, `runs/signoff_d24.rst`). Logic (equiv,
  rtl, gatesim), power, IR drop, DRC and LVS pass. Report excerpts, the routed
  picture and `runs/signoff.csv` are in `runs/`.
- The floorplan's utilization is held to 53% within a point (53.6% in
  signoff-d24), and the outline limits are in the locked file.
- A designed clock tree with a gate tree of its own (`runs/cts_gate_tree.rst`),
  sixteen scan chains with a flush that passes, and our own checks of the clock
  figures, the cell mix and the scan flush, each seen to fail on a bad input.

Open (each miss is a row in `signoff/pending`, with its figure from run
signoff-d24 of commit 5012a6d):
- The design is not signed off, and no whole `make signoff` has been run since
  signoff-d24.
- Clock tree: commit 7b4e7d3 rebuilds the balance (`runs/cts_balance.rst`). Run
  route-tree5 (`runs/route_tree5.rst`), routed from the signoff-d24 placement
  without the sign-off command, measured clk insertion 335.0 ps and skew 53.8 ps
  at SS, clk_axi 4.5 ps before clk, and hold buffers at 5.75% of the cell area.
  Eight gate-feed inputs still read 61 to 74 ps of slew at TT against 60. Until a
  sign-off run on this tree, the pending rows keep the signoff-d24 figures.
- Hold at SS on clk-to-clk_axi paths (signoff-d24: -7.3 ps), 25 data pins over
  the 120 ps slew limit, and one router marker at the pin area of `u_cnt_list`.
  A post-route repair stage, a wire-length limit at placement and a lower place
  for `u_cnt_list` have been tried on scratch databases but have not landed.
- Two mutants survive (18 and 106). Both change nothing at the ports, as
  `runs/bench.rst` explains, and no test answers them.
- The ECO revision has not started. The hand-off views of the base have scripts
  and checks (`make -f Makefile -f flow/beluga_stm/views.mk views`), run only on
  the signoff-d24 layout; they are not yet part of `make signoff`, and the
  Liberty models keep only the longest clock-to-output (see the integration
  notes).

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
| `make signoff` | the whole flow from a clean build folder, the whole sign-off run and our own checks (about 100 minutes at 8 threads, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make model` | the Murphi models (outside CI) |

The design is flat, so there is no flat-timing script of our own.
