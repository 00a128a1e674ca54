Beluga-STM integration notes
============================

Beluga-STM is delivered as one flat hard macro, ``beluga_stm``, 215.568 x 168.480 um
(36,319 um2) in ASAP7, with nine SRAM macros inside it. The NIC places two of them,
one per port. These notes give what chip integration needs to place, connect, time
and test the block. What the ports and registers do is in the Beluga-STM interface
note, and the inside of the block is in the Beluga-STM specification.

Every measured figure below comes from run release-r12 (release 1.2, commit
171a6c1), which built the block from an empty build folder, with the core sized at
53% utilization. The base revision gave SIGNOFF PASS, and so did the ECO revision,
made on that base. The views of each revision were built by ``make views`` on the
run's build folder of that revision. A table that names no revision holds for both.

Views
-----

``make views`` builds the views of one revision and checks them. The revision's
build folder and the output folder are make variables:

.. code-block:: sh

   make views VIEW_SOURCE=build/beluga_stm VIEW_OUT=build/views/base
   make views VIEW_SOURCE=build/beluga_stm_eco VIEW_OUT=build/views/eco \
     VIEW_CONSTRAINTS=constraints/eco_%.sdc

Generated views are not kept in the repository. Each lands under ``VIEW_OUT``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - file
     - how it is made
   * - GDS
     - ``gds/beluga_stm.gds``
     - the revision's stream of the routed layout. The fakeram cells are
       empty, because the platform ships those macros as abstracts only
   * - LEF abstract
     - ``lef/beluga_stm.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database.
       M1 to M9 are obstructed over the whole outline, so the top routes no
       wire across the block
   * - Liberty
     - ``lib/beluga_stm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` on the routed layout with that corner's SPEF, one
       corner in each session, from ``constraints/views.sdc``
   * - netlist
     - ``verilog/beluga_stm.v``
     - the routed netlist without taps and fill
   * - SPEF
     - ``spef/beluga_stm_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the routed layout's extraction, see below
   * - SDC
     - ``sdc/beluga_stm_func.sdc``, ``sdc/beluga_stm_shift.sdc``
     - the mode's constraints read on the routed layout at SS and written back
       by ``write_sdc``, with every port budget resolved to a reference register
       (the register nearest the tree's mean arrival)
   * - pin table
     - ``pin_table.rst``
     - ``scripts/pin_table.tcl`` on the routed database, the source of the
       pin tables below

Every view of a revision comes from that revision's own build folder. The SDC by
mode is written from the constraint files that ``VIEW_CONSTRAINTS`` names
(``constraints/%.sdc`` by default, ``%`` standing for the mode), so the ECO
revision's SDC carries its own limits.

The platform has one set of extraction rules, and its single model serves every
corner. The three SPEF files are therefore the same extraction of the routed
layout, copied under each corner's name. For the base revision of run release-r12
the flow's extraction is identical, apart from its date line, to the one that
sign-off made for SS, TT and FF, and sign-off's three files are identical to one
another. That comparison was not made for the ECO revision.

Timing model
~~~~~~~~~~~~

``constraints/views.sdc`` holds the clocks, the functional mode's case analysis,
the reset exceptions, a 4 fF load on every output and a 15 ps transition on every
input. It sets no driving cell, because ``write_timing_model`` adds a driving cell's
delay into every arc, and a top timed on such a model would read hold better
than flat timing by about that delay. The file sets no clock uncertainty, and
the tool sets port delays and derates aside while it writes, so the model carries
neither OCV derate nor uncertainty. The top applies its own to the block's arcs
as to any cell.

Each model holds:

* setup and hold of every data input against the clock that captures it, as
  scalars (15 ps input transition);
* clock to output of every output that switches, as a table over the load;
* the clock tree's shortest and longest path from each clock pin to the
  registers (``min_clock_tree_path``, ``max_clock_tree_path``).

The model keeps one clock to output, the longest. The view check lets the
layout's shortest clock to output lie at most 6% below it, and Check results
gives the measured figure of each corner and revision. The top must therefore derate the block's arcs early
by 6% beyond its own OCV when it times hold, for example with
``set_timing_derate -early -cell_delay 0.89`` on the block's instance, because an
instance's derate replaces the design's and 0.95 x 0.94 is about 0.89.

Checks
~~~~~~

``make views`` fails unless every view it checks passes. ``scripts/check_views.tcl``
checks each view as the top uses it:

* LEF: the abstract is read into the routed database as a library. Its size must
  equal the die, and every pin must have the database's direction, use and
  shapes, layer and rectangle, in database units.
* Liberty: the routed layout is timed at the corner with its SPEF and
  ``constraints/views.sdc``. Every data input is launched at a clock edge with no
  delay and every output is captured with none. From the worst path of each port,
  edge and clock the check takes setup, hold and the longest and shortest clock to output.
  The model is then linked under a one-instance top with the tech LEF and the
  abstract, and measured in the same way. Setup, hold and the longest clock to
  output must agree within 3 ps, and the shortest clock to output may lie at most
  6% below the model. A figure that only one side has fails.

``make views-bad`` shows that both checks fail on a bad input: a LEF with the
``clk`` pin moved and the outline cut to 200 um (``tests/cases/views_lef_bad.sed``),
and the SS model handed over as the FF one.

Pins
----

Signal pins sit on the die edge, 0.192 um deep, on M4 on the west and east edges
and on M5 on the north and south edges. Each bus is spread evenly and in bit order
between its first and last bit. The position is along the edge from the die's
lower left corner (y on the west and east edges, x on the north and south edges).
Both tables were generated by ``scripts/pin_table.tcl`` from the routed database
of the base revision of run release-r12 (``make views`` writes them as
``pin_table.rst``), and the ECO revision keeps every pin and strap. The second
gives the supply straps by the position of their centres, x for the vertical M9
straps and y for the horizontal M8 ones.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - bits
     - layer
     - first bit (um)
     - last bit (um)
   * - west
     - ``hdr_data[127:0]``
     - input
     - 128
     - M4
     - 65.916
     - 161.388
   * - west
     - ``hdr_ready``
     - output
     - 1
     - M4
     - 65.148
     - 65.148
   * - west
     - ``hdr_valid``
     - input
     - 1
     - M4
     - 64.380
     - 64.380
   * - west
     - ``res_data[63:0]``
     - output
     - 64
     - M4
     - 8.652
     - 56.892
   * - west
     - ``res_ready``
     - input
     - 1
     - M4
     - 7.884
     - 7.884
   * - west
     - ``res_valid``
     - output
     - 1
     - M4
     - 7.116
     - 7.116
   * - north
     - ``cmd_data[255:0]``
     - input
     - 256
     - M5
     - 5.964
     - 172.140
   * - north
     - ``cmd_ready``
     - output
     - 1
     - M5
     - 5.292
     - 5.292
   * - north
     - ``cmd_valid``
     - input
     - 1
     - M5
     - 4.620
     - 4.620
   * - north
     - ``cnt_data[63:0]``
     - input
     - 64
     - M5
     - 175.980
     - 210.972
   * - north
     - ``cnt_ready``
     - output
     - 1
     - M5
     - 175.452
     - 175.452
   * - north
     - ``cnt_valid``
     - input
     - 1
     - M5
     - 174.876
     - 174.876
   * - east
     - ``tx_data[127:0]``
     - output
     - 128
     - M4
     - 35.628
     - 134.412
   * - east
     - ``tx_ready``
     - input
     - 1
     - M4
     - 34.860
     - 34.860
   * - east
     - ``tx_valid``
     - output
     - 1
     - M4
     - 34.092
     - 34.092
   * - south
     - ``axi_rst_n``
     - input
     - 1
     - M5
     - 129.180
     - 129.180
   * - south
     - ``clk``
     - input
     - 1
     - M5
     - 87.420
     - 87.420
   * - south
     - ``clk_axi``
     - input
     - 1
     - M5
     - 135.708
     - 135.708
   * - south
     - ``rst_n``
     - input
     - 1
     - M5
     - 115.164
     - 115.164
   * - south
     - ``s_axi_araddr[11:0]``
     - input
     - 12
     - M5
     - 176.028
     - 183.852
   * - south
     - ``s_axi_arready``
     - output
     - 1
     - M5
     - 184.572
     - 184.572
   * - south
     - ``s_axi_arvalid``
     - input
     - 1
     - M5
     - 185.292
     - 185.292
   * - south
     - ``s_axi_awaddr[11:0]``
     - input
     - 12
     - M5
     - 136.140
     - 144.012
   * - south
     - ``s_axi_awready``
     - output
     - 1
     - M5
     - 144.684
     - 144.684
   * - south
     - ``s_axi_awvalid``
     - input
     - 1
     - M5
     - 145.404
     - 145.404
   * - south
     - ``s_axi_bready``
     - input
     - 1
     - M5
     - 173.196
     - 173.196
   * - south
     - ``s_axi_bresp[1:0]``
     - output
     - 2
     - M5
     - 173.868
     - 174.588
   * - south
     - ``s_axi_bvalid``
     - output
     - 1
     - M5
     - 175.308
     - 175.308
   * - south
     - ``s_axi_rdata[31:0]``
     - output
     - 32
     - M5
     - 186.012
     - 208.044
   * - south
     - ``s_axi_rready``
     - input
     - 1
     - M5
     - 208.764
     - 208.764
   * - south
     - ``s_axi_rresp[1:0]``
     - output
     - 2
     - M5
     - 209.484
     - 210.204
   * - south
     - ``s_axi_rvalid``
     - output
     - 1
     - M5
     - 210.924
     - 210.924
   * - south
     - ``s_axi_wdata[31:0]``
     - input
     - 32
     - M5
     - 146.124
     - 168.204
   * - south
     - ``s_axi_wready``
     - output
     - 1
     - M5
     - 168.924
     - 168.924
   * - south
     - ``s_axi_wstrb[3:0]``
     - input
     - 4
     - M5
     - 169.596
     - 171.756
   * - south
     - ``s_axi_wvalid``
     - input
     - 1
     - M5
     - 172.476
     - 172.476
   * - south
     - ``scan_en``
     - input
     - 1
     - M5
     - 110.460
     - 110.460
   * - south
     - ``scan_in[15:0]``
     - input
     - 16
     - M5
     - 5.772
     - 94.716
   * - south
     - ``scan_out[15:0]``
     - output
     - 16
     - M5
     - 8.748
     - 97.692
   * - south
     - ``test_mode``
     - input
     - 1
     - M5
     - 105.804
     - 105.804

.. list-table::
   :header-rows: 1

   * - supply
     - layer
     - straps
     - width (um)
     - first strap (um)
     - last strap (um)
   * - VSS
     - M9
     - 10
     - 1.600
     - 6.480
     - 200.880
   * - VSS
     - M8
     - 16
     - 1.600
     - 4.320
     - 166.320
   * - VDD
     - M9
     - 10
     - 1.600
     - 8.880
     - 203.280
   * - VDD
     - M8
     - 15
     - 1.600
     - 6.720
     - 157.920

Clocks
------

``clk`` (1.111 ns) and ``clk_axi`` (2.222 ns) enter on their own pins. ``clk_axi``
must be the divide-by-two of ``clk``, with its rising edges on every other rising
edge of ``clk`` at the pins, because every crossing between them is timed as a
synchronous path. The ``clk_axi`` pin may lead ``clk`` by up to 30 ps and lag it
by up to 30 ps. The constraints of both modes and both revisions add that offset
to the uncertainty of every path between the two clocks, in the direction that
it hurts, so the crossings meet setup and hold anywhere in the range. The two
trees are balanced to each other inside the block.

Port budgets count from the mean arrival of the clock at the block's registers, so
the RX parser and the TX engine balance their port registers to that arrival,
measured from the block's clock pin. The model's clock tree paths give the spread
of the tree behind each pin.

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - base: mean arrival (ps)
     - base: model, shortest to longest (ps)
     - ECO: mean arrival (ps)
     - ECO: model, shortest to longest (ps)
   * - ``clk``
     - SS
     - 286.5
     - 247.5 to 308.5
     - 286.0
     - 247.3 to 307.6
   * - ``clk``
     - TT
     - 226.2
     - 199.1 to 246.8
     - 225.8
     - 198.9 to 246.2
   * - ``clk``
     - FF
     - 193.8
     - 172.6 to 213.4
     - 193.5
     - 172.4 to 212.9
   * - ``clk_axi``
     - SS
     - 268.3
     - 251.5 to 270.5
     - 268.2
     - 251.5 to 270.5
   * - ``clk_axi``
     - TT
     - 202.9
     - 190.8 to 207.7
     - 202.9
     - 190.8 to 207.7
   * - ``clk_axi``
     - FF
     - 166.1
     - 155.5 to 172.1
     - 166.1
     - 155.5 to 172.1

The mean arrival is sign-off's clock arrival of each revision in run release-r12,
with the 5% derate and the BUFx4 driver of the functional constraints. The range
is the rising edge in each revision's models, without derate or driver.

The specification limits insertion to 350 ps on ``clk`` and 420 ps on
``clk_axi``, and skew to 80 ps. The project's clock check
(``scripts/check_clocks.tcl``) measures both on the routed layout with its
extraction at every corner. The insertion below is that of SS, where it is
largest, and the skew is the largest of the three corners:

.. list-table::
   :header-rows: 1

   * - clock
     - base: insertion, SS (ps)
     - base: skew (ps)
     - ECO: insertion, SS (ps)
     - ECO: skew (ps)
   * - ``clk``
     - 330.9
     - 54.9 (SS)
     - 330.0
     - 54.3 (SS)
   * - ``clk_axi``
     - 291.4
     - 14.6 (FF)
     - 291.4
     - 14.5 (FF)

The ECO revision keeps every cell and wire of the clock tree, but its new signal
wires couple to the tree and can move the arrivals. The RX parser and TX engine
must therefore balance to the figures of the revision that they are built with.

Port budgets
------------

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the
block's constraints. A budget is the part of the period that the block leaves to
the outside, counted from the mean clock arrival, and its minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``hdr_valid``, ``hdr_data``
     - ``clk``
     - 500
     -
   * - ``cmd_valid``, ``cmd_data``, ``cnt_valid``, ``cnt_data``
     - ``clk``
     - 555
     -
   * - ``res_ready``, ``tx_ready``
     - ``clk``
     - 555
     -
   * - ``hdr_ready``, ``cmd_ready``, ``cnt_ready``
     - ``clk``
     -
     - 445
   * - ``res_valid``, ``res_data``, ``tx_valid``, ``tx_data``
     - ``clk``
     -
     - 445
   * - ``s_axi_*``
     - ``clk_axi``
     - 1100
     - 1100
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk``
     - 555
     -
   * - ``scan_out``
     - ``clk``
     -
     - 445
   * - every port in shift mode
     - ``clk`` or ``clk_axi`` at 10 ns
     - 2500
     - 2500

``rst_n`` and ``axi_rst_n`` have no budget. They reach the first stage of their
synchronizers within one core period (1,111 ps) and carry no hold check.

Supplies and grid
-----------------

The block has one supply, VDD at 0.63 V at SS, and its ground VSS. Both pins are
straps of the block's own grid, on M9 at a pitch of 21.6 um and on M8 at a pitch
of 10.8 um, as the supply table under Pins gives.

The top joins the block on M9. Its M9 straps over the block must lie exactly on
the block's M9 pins, with the same width, pitch and offsets, so that they merge
with them. Inside the block, M9 and M8 feed M7, M6 and M5 straps down to the M1 and
M2 followpins, and the macros are reached on M4 from the M5 straps.

Sign-off's static IR analysis feeds the block at its M9 pins. Because the drops of
the two levels add, the top's grid must keep its own drop up to those pins within
what the block leaves of the specification's 3%:

.. list-table::
   :header-rows: 1

   * - rail
     - base: drop in the block
     - base: left to the top
     - ECO: drop in the block
     - ECO: left to the top
   * - VDD
     - 1.29%
     - 1.7%
     - 1.29%
     - 1.7%
   * - VSS
     - 1.08%
     - 1.9%
     - 1.08%
     - 1.9%

Resets
------

Both resets are active low and may be asserted at any time, in either order. Each
is synchronized inside the block in its own clock domain, so the top needs no
order between them and no synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - after release
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - the block clears its counter memories and free maps, then raises
       STATUS.core_ready. ``hdr_ready`` and ``cnt_ready`` are first high 260
       ``clk`` cycles after the first ``clk`` edge that samples ``rst_n`` high,
       and ``cmd_ready`` stays low until then
   * - ``axi_rst_n``
     - ``clk_axi``
     - 4 ``clk_axi`` cycles
     - the AXI4-Lite slave accepts transfers once the release has passed the
       synchronizer. CTRL.cmd_enable is 0, so command intake stays stopped until
       it is written

The clock of each domain must run during its reset, because the reset acts
through its synchronizer. During a core reset alone, an AXI access to
core state completes with SLVERR. During an AXI reset alone, matching goes on.

Scan
----

Scan uses both clock pins at 100 MHz (10 ns), from one tester edge. In shift mode
``scan_en`` and ``test_mode`` are 1, and ``test_mode`` takes the reset pins past
their synchronizers. Both are 0 in functional operation.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 12 and 14
     - ``clk``
     - 1,095
   * - 15
     - ``clk``
     - 1,090
   * - 13
     - ``clk_axi``
     - 96

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, one clock domain a chain,
stitched by location at placement and again along the clock tree once it is
built, leaf by leaf, so the order of the flops in a chain follows the tree. The
lengths above are those of run release-r12 (16,516 scan flops) and change with each
placement. The ECO revision keeps the base's chains.

.. list-table::
   :header-rows: 1

   * - shift mode
     - base
     - ECO
   * - worst setup slack, SS
     - +969.5 ps
     - +969.5 ps
   * - worst hold slack, FF
     - +2.1 ps (5 ps uncertainty)
     - +6.0 ps (10 ps uncertainty)
   * - shift simulation through every chain
     - pass, 16,516 flops
     - pass, 16,516 flops

Macros
------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - power for IR (mW)
   * - ``u_intake.u_pool_hi.u_macro``
     - fakeram_256x128
     - 16.72 x 84.0
     - 6
   * - ``u_intake.u_pool_lo.u_macro``
     - fakeram_256x64
     - 16.72 x 42.0
     - 3.5
   * - ``u_order.u_spill.u_spill_hi.u_macro``
     - fakeram_256x128
     - 16.72 x 84.0
     - 6
   * - ``u_order.u_spill.u_spill_lo.u_macro``
     - fakeram_256x64
     - 16.72 x 42.0
     - 3.5
   * - ``u_order.u_unexp.u_unexp_bank0.u_macro``
     - fakeram_256x128
     - 16.72 x 84.0
     - 6
   * - ``u_order.u_unexp.u_unexp_bank1.u_macro``
     - fakeram_256x128
     - 16.72 x 84.0
     - 6
   * - ``u_counter.u_cnt_value.u_macro``
     - fakeram7_256x32
     - 8.36 x 42.0
     - 2
   * - ``u_counter.u_cnt_thresh.u_macro``
     - fakeram7_256x32
     - 8.36 x 42.0
     - 2
   * - ``u_counter.u_cnt_list.u_macro``
     - fakeram7_256x32
     - 8.36 x 42.0
     - 2

The power figures are the specification's estimates, 37 mW for the nine, and are
what the block's IR analysis charges to each macro. The macros' own Liberty
models, which are typical only, gave 2.55 to 2.57 mW each on the testbench's
workload at TT in the base revision of run release-r12 (74.2 mW for the whole
block), so every power figure that rests on them is an estimate.

Revisions
---------

The base revision ships on the first stepping. The ECO revision ships on the
second. It is made on the base revision's routed database, with the clock tree,
macros and pins frozen, and meets the second stepping's tighter hold and
transition limits. The outline, the pins and the supply straps are the same in both,
and every view, the LEF and the pin table included, is built and checked again
from the ECO revision's own folder. The figures are sign-off's unless the row
names the project's own check.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum transition, data nets
     - 120 ps
     - 90 ps
   * - maximum transition, clock nets
     - 80 ps
     - 80 ps
   * - clock tree, macros, pins, outline
     - as built
     - unchanged
   * - standard-cell instances added, resized, moved, removed, against the
       base (limit 3%)
     -
     - 1,889, 75, 56, 0: 2.57% of the base's placed
       cells
   * - placed cells, cell area
     - 78,659, 12,310 um2
     - 80,548, 12,464 um2
   * - hold buffers (own cell check, limit 8% of the cell area)
     - 5,887, 429.2 um2, 3.49%
     - 6,118, 446.1 um2, 3.58%
   * - SLVT cells (own cell check, limit 28%)
     - 2,284, 2.9%
     - 2,631, 3.3%
   * - setup slack, SS
     - +9.7 ps
     - +6.0 ps
   * - hold slack, SS / TT / FF
     - +20.5 / +11.3 / +2.1 ps
     - +21.1 / +12.7 / +6.0 ps
   * - worst data slew, SS
     - 112.5 ps
     - 80.9 ps
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - views
     - ``build/views/base``
     - ``build/views/eco``
   * - Liberty, netlist, SPEF, GDS, SDC
     - from ``build/beluga_stm``
     - from ``build/beluga_stm_eco``

ECO revision, incremental flow
------------------------------

The ECO revision is an incremental ECO on the base's routed database, in three
rounds. The first round starts from the base layout and its extraction, and each
later round repairs what the round before left on that round's own extraction:

* Every cell is locked where it stands. The repair sizes and buffers for hold and
  data slew against the second stepping's limits less the flow's margins, and the
  clock tree's sinks keep their masters.
* The added and resized cells are legalized, and each one that moves keeps one
  site from every neighbour. A changed cell whose signal pins come within an M2
  pitch of clock M2 metal then moves to the nearest place clear of it.
* The nets of the changed cells lose their wires and are routed again. The clock
  tree's wires are held as fixed metal while they route, so that no clock wire of
  the base changes and the router keeps every spacing rule from it. The first two
  rounds also keep the tracks beside the clock wires clear. The last round routes
  its few nets without those keep-outs, because the detours round them put data
  pins back over the slew limit.

A clean-up then routes again every signal net that a router marker names, with
the clock wires still held. The router's check on the whole layout runs on two
route-cell sizes, and a marker between a clock net and a signal net counts when
both report it. Last, each cell that still drives a data pin over the slew target
takes its SLVT twin, which has the same outline and pins, so no cell or wire
moves. A buffer that its twin leaves over the target takes the smallest stronger
SLVT buffer that meets it, and its nets are routed again beside the held clock
wires.

Besides sign-off's frozen check (ports, pins, pin order, outline, clock tree and
logic), the project's own checks hold the ECO to its frozen parts:

.. list-table::
   :header-rows: 1

   * - check
     - ECO of run release-r12
   * - clock nets with other wires than in the base
     - 0 of 2,342
   * - signal nets of the base with other wires, and new signal nets
     - 1,779 and 1,889
   * - coupling of the clock nets to signal nets, base and ECO
     - 256.8 fF, 264.3 fF
   * - macros in the base and in the ECO, placed and oriented alike
     - 9, 9

Check results
-------------

``make views`` ran on the base revision's build folder of run release-r12, and
every check passed. So did every check on the ECO revision's.

.. list-table::
   :header-rows: 1

   * - check
     - base SS
     - base TT
     - base FF
     - ECO SS
     - ECO TT
     - ECO FF
   * - LEF: 796 pins, 215.568 x 168.480 um
     - pass
     -
     -
     - pass
     -
     -
   * - Liberty: figures compared
     - 2,824
     - 2,824
     - 2,824
     - 2,824
     - 2,824
     - 2,824
   * - worst difference in setup, hold and longest clock to output (ps)
     - 0.90
     - 0.86
     - 0.86
     - 0.90
     - 0.86
     - 0.87
   * - shortest clock to output below the model
     - 5.1%
     - 4.7%
     - 4.3%
     - 5.1%
     - 4.7%
     - 4.3%
   * - pin table the same as the base's
     -
     -
     -
     - yes
     -
     -

Not run or not checked:

* ``make views-bad`` did not run on the build folders of run release-r12, so the
  checks were not shown to fail on a bad view in this run.
* A Liberty model of the shift mode. The models are of the functional mode only,
  and the top times scan shift with the shift SDC on the block's netlist and SPEF.
* The GDS, the netlist and the SPEF are copies of the revision's files, and the
  SDC by mode is written by the timer. No check of ours reads them back.
* No chip top has been timed on these views, so the models have not been
  compared with flat timing across the two levels.
