Beluga-STM integration notes
============================

Beluga-STM is delivered as one flat hard macro, ``beluga_stm``, 212.112 x 164.160 um
in ASAP7, with nine SRAM macros inside it. The NIC places two of them, one per port.
These notes give what chip integration needs to place, connect, time and test the
block. What the ports and registers do is in the Beluga-STM interface note, and
the inside of the block is in the Beluga-STM specification.

The base revision's figures below come from run signoff-r3 of commit 8b1b26c,
and the ECO revision's from run eco-r3 on that base (commit 1877945). Both gave
SIGNOFF PASS (see the run records "Release run signoff-r3" and "ECO run
eco-r3"). The views of each were built by ``make views`` on that run's build
folder. A table that names no revision holds for both.

**The ECO revision of release 1.0 is withdrawn.** Rebuilt from an empty build
folder it fails sign-off (slew at SS and the record's touched share; run
rebuild-r1). Its figures below stay as the record of run eco-r3 and are not a
hand-off. The ECO revision is rebuilt as an incremental ECO on the base (section "ECO
revision, incremental flow" below). Release 1.1 (commit 96f2c5a, run
release-r6) signs off both revisions, their own checks and their views in
one ``make signoff`` from an empty build folder; that section gives its
figures of both revisions, which stay the hand-off. The ECO flow has
changed since (keep-outs beside the clock wires, a third round), but no
release run of it has signed off the ECO revision yet. The base revision rebuilt from an empty build
folder (runs rebuild-r1 and release-r4 to release-r6) gave SIGNOFF PASS
with figures within 5 ps of those below.

The RTL of release 1.1 has four defects at its ports (a full active set and
unexpected list that stop intake for good, a CNT_VALUE read that can hang the
AXI slave, append FIFO places held by removed receives, and half rate on hits
whose refill is in flight). The main line mends them. Its base revision,
212.544 x 166.320 um, gave SIGNOFF PASS in run release-r11 (commit ce55db3),
with its views written and checked, but no ECO revision of it exists yet,
so the hand-off stays release 1.1 and the figures below stay its own.
Release 1.1's layout was also timed with both clock pins at the same phase,
without the offset range that the Clocks section gives.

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
layout, copied under each corner's name. In the earlier run signoff-d24 the flow's
extraction was identical, apart from its date line, to the one that sign-off made
for SS, TT and FF, and sign-off's three files were identical to one another. That
comparison has not been repeated on the final runs.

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

The model keeps one clock to output, the longest. The layout's shortest clock to
output lies up to 5.6% below it at SS, 5.1% at TT and 4.7% at FF in the base
revision's views, and 5.5%, 5.0% and 4.6% in the ECO revision's. The top must therefore derate the block's arcs early by 6% beyond
its own OCV when it times hold, for example with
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
of run signoff-r3 (``make views`` writes them as ``pin_table.rst``), and the ECO
keeps every pin. The second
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
     - 64.188
     - 157.212
   * - west
     - ``hdr_ready``
     - output
     - 1
     - M4
     - 63.468
     - 63.468
   * - west
     - ``hdr_valid``
     - input
     - 1
     - M4
     - 62.748
     - 62.748
   * - west
     - ``res_data[63:0]``
     - output
     - 64
     - M4
     - 8.412
     - 55.452
   * - west
     - ``res_ready``
     - input
     - 1
     - M4
     - 7.692
     - 7.692
   * - west
     - ``res_valid``
     - output
     - 1
     - M4
     - 6.924
     - 6.924
   * - north
     - ``cmd_data[255:0]``
     - input
     - 256
     - M5
     - 5.868
     - 169.356
   * - north
     - ``cmd_ready``
     - output
     - 1
     - M5
     - 5.196
     - 5.196
   * - north
     - ``cmd_valid``
     - input
     - 1
     - M5
     - 4.572
     - 4.572
   * - north
     - ``cnt_data[63:0]``
     - input
     - 64
     - M5
     - 173.196
     - 207.612
   * - north
     - ``cnt_ready``
     - output
     - 1
     - M5
     - 172.620
     - 172.620
   * - north
     - ``cnt_valid``
     - input
     - 1
     - M5
     - 172.092
     - 172.092
   * - east
     - ``tx_data[127:0]``
     - output
     - 128
     - M4
     - 34.716
     - 130.956
   * - east
     - ``tx_ready``
     - input
     - 1
     - M4
     - 33.948
     - 33.948
   * - east
     - ``tx_valid``
     - output
     - 1
     - M4
     - 33.228
     - 33.228
   * - south
     - ``axi_rst_n``
     - input
     - 1
     - M5
     - 127.068
     - 127.068
   * - south
     - ``clk``
     - input
     - 1
     - M5
     - 86.412
     - 86.412
   * - south
     - ``clk_axi``
     - input
     - 1
     - M5
     - 133.548
     - 133.548
   * - south
     - ``rst_n``
     - input
     - 1
     - M5
     - 113.292
     - 113.292
   * - south
     - ``s_axi_araddr[11:0]``
     - input
     - 12
     - M5
     - 173.196
     - 180.924
   * - south
     - ``s_axi_arready``
     - output
     - 1
     - M5
     - 181.596
     - 181.596
   * - south
     - ``s_axi_arvalid``
     - input
     - 1
     - M5
     - 182.316
     - 182.316
   * - south
     - ``s_axi_awaddr[11:0]``
     - input
     - 12
     - M5
     - 133.980
     - 141.708
   * - south
     - ``s_axi_awready``
     - output
     - 1
     - M5
     - 142.380
     - 142.380
   * - south
     - ``s_axi_awvalid``
     - input
     - 1
     - M5
     - 143.100
     - 143.100
   * - south
     - ``s_axi_bready``
     - input
     - 1
     - M5
     - 170.412
     - 170.412
   * - south
     - ``s_axi_bresp[1:0]``
     - output
     - 2
     - M5
     - 171.084
     - 171.804
   * - south
     - ``s_axi_bvalid``
     - output
     - 1
     - M5
     - 172.524
     - 172.524
   * - south
     - ``s_axi_rdata[31:0]``
     - output
     - 32
     - M5
     - 182.988
     - 204.732
   * - south
     - ``s_axi_rready``
     - input
     - 1
     - M5
     - 205.404
     - 205.404
   * - south
     - ``s_axi_rresp[1:0]``
     - output
     - 2
     - M5
     - 206.124
     - 206.796
   * - south
     - ``s_axi_rvalid``
     - output
     - 1
     - M5
     - 207.516
     - 207.516
   * - south
     - ``s_axi_wdata[31:0]``
     - input
     - 32
     - M5
     - 143.772
     - 165.516
   * - south
     - ``s_axi_wready``
     - output
     - 1
     - M5
     - 166.188
     - 166.188
   * - south
     - ``s_axi_wstrb[3:0]``
     - input
     - 4
     - M5
     - 166.908
     - 169.020
   * - south
     - ``s_axi_wvalid``
     - input
     - 1
     - M5
     - 169.692
     - 169.692
   * - south
     - ``scan_en``
     - input
     - 1
     - M5
     - 108.684
     - 108.684
   * - south
     - ``scan_in[15:0]``
     - input
     - 16
     - M5
     - 5.724
     - 93.180
   * - south
     - ``scan_out[15:0]``
     - output
     - 16
     - M5
     - 8.604
     - 96.108
   * - south
     - ``test_mode``
     - input
     - 1
     - M5
     - 104.124
     - 104.124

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
     - 15
     - 1.600
     - 4.320
     - 155.520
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
     - 294.5
     - 258.9 to 320.2
     - 297.8
     - 262.7 to 325.7
   * - ``clk``
     - TT
     - 231.5
     - 205.0 to 254.5
     - 234.6
     - 208.4 to 259.1
   * - ``clk``
     - FF
     - 197.6
     - 175.3 to 218.5
     - 200.4
     - 178.6 to 222.7
   * - ``clk_axi``
     - SS
     - 281.3
     - 264.6 to 285.3
     - 281.3
     - 264.6 to 285.4
   * - ``clk_axi``
     - TT
     - 212.5
     - 201.2 to 219.0
     - 212.5
     - 201.2 to 219.0
   * - ``clk_axi``
     - FF
     - 173.6
     - 164.1 to 181.3
     - 173.6
     - 164.1 to 181.3

The mean arrival is sign-off's figure in runs signoff-r3 and eco-r3, with the 5%
derate and the BUFx4 driver of the functional constraints. The range is the
rising edge in each revision's models, without derate or driver. The
specification limits insertion to 350 ps on ``clk`` and 420 ps on ``clk_axi``;
the largest insertion at SS (own clock check) is 343.8 ps in the base and 349.3
ps in the ECO revision. The ECO keeps the tree's cells, but the router changed
the wires of some of its nets, and its ``clk`` arrivals are 3 to 5 ps later
(see the ECO run record), so the RX parser and TX engine balance to the figures
of the revision that they are built with.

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

The static drop inside the block, fed at its M9 pins, was 1.70% on VDD and 2.11%
on VSS in run signoff-r3 against the specification's 3%, and 1.74% and 2.15% in
run eco-r3. Because the drops of the two levels add, the top's grid must keep its
own drop up to the block's M9 pins within what remains of the 3% for the ECO
revision, 1.2% on VDD and 0.8% on VSS.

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
     - 1,047
   * - 15
     - ``clk``
     - 1,038
   * - 13
     - ``clk_axi``
     - 96

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, one clock domain a chain,
stitched by location at placement and again along the clock tree once it is
built, leaf by leaf, so the order of the flops in a chain follows the tree. The lengths are those of run signoff-r3 and change with
each placement; the ECO revision keeps the base's chains. The shift mode's worst
setup slack was +921.2 ps at SS in run signoff-r3 and +920.1 ps in run eco-r3,
and its worst hold slack +2.1 ps and +2.2 ps at FF (the ECO's with 10 ps
uncertainty).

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
models, which are typical only, gave about 2.55 mW each on the testbench's
workload at TT in run signoff-r3 (73.5 mW for the whole block), so every power
figure that rests on them is an estimate.

Revisions
---------

The base revision ships on the first stepping. The ECO revision ships on the
second. It is made on the base revision's routed database, with the clock tree,
macros and pins frozen, and meets the second stepping's tighter hold and
transition limits. The outline, the pins and the supply straps are the same in both,
and every view, the LEF and the pin table included, is built and checked again
from the ECO revision's own folder.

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
   * - standard-cell instances added, resized or moved (sign-off, against the
       base)
     -
     - 993 added, 251 resized, 153 moved, 0 removed: 1.98% of the base's placed
       cells (limit 3%)
   * - hold buffers
     - 3,965, 289.0 um2, 2.56% of the cell area
     - 4,103, 299.2 um2, 2.63%: the ECO added 138 (10.2 um2), besides 855 slew
       buffers
   * - placed cells, cell area
     - 70,694, 11,306 um2
     - 71,687, 11,393 um2
   * - hold slack, SS / TT / FF
     - +15.6 / +7.6 / +2.1 ps (5 ps uncertainty)
     - +18.7 / +8.5 / +2.2 ps (10 ps uncertainty)
   * - setup slack, SS
     - +39.9 ps
     - +36.6 ps
   * - worst data slew, SS
     - 113.9 ps (limit 120)
     - 89.7 ps (limit 90)
   * - sign-off run
     - signoff-r3: SIGNOFF PASS
     - eco-r3: SIGNOFF PASS
   * - views
     - ``build/views/base``
     - ``build/views/eco``
   * - Liberty, netlist, SPEF, GDS, SDC
     - from ``build/beluga_stm``
     - from ``build/beluga_stm_eco``

ECO revision, incremental flow
------------------------------

The ECO revision is an incremental ECO on the base's routed database. While
the router works, every clock net keeps its own wire, held as a FIXED wire,
so that no clock wire of the base changes and the router keeps every
spacing rule from the clock metal. Release 1.1 is commit 96f2c5a, run
release-r6 (record "Run release-r6: release 1.1"), from one ``make signoff
SIGNOFF_FLAGS=--release`` at 14 threads in a clone whose build folder began
empty. Its base revision: SIGNOFF PASS, setup +37.1 ps at SS, hold +14.5 /
+6.2 / +2.6 ps at SS / TT / FF (5 ps uncertainty), ``clk`` insertion
345.1 ps at SS, hold buffers 3,966 (2.56%). Its ECO revision against that
base, beside two earlier runs of the flow:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (release-r6)
     - release-r4
     - eco-r5 (on the base of rebuild-r1)
   * - metal: signal nets with other wires, new nets
     - 1,298, 1,272
     - 1,368, 1,296
     - 1,362, 1,272
   * - metal: clock nets with other wires
     - 0 of 2,272
     - 0 of 2,272
     - 0 of 2,272
   * - cells added, resized, moved (all resized), removed; touched
     - 1,272, 87, 60, 0; 2.01%
     - 1,296, 90, 64, 0; 2.05%
     - 1,272, 88, 65, 0; 2.02%
   * - hold buffers
     - 4,211, 307.1 um2, 2.69% of the cell area
     - 4,230, 308.5 um2, 2.70%
     - 4,239, 309.1 um2, 2.71%
   * - hold slack, SS / TT / FF (10 ps uncertainty)
     - +21.0 / +11.2 / +4.80 ps
     - +20.3 / +10.1 / +4.85 ps
     - +21.3 / +10.9 / +5.0 ps
   * - setup slack, SS
     - +35.7 ps
     - +35.9 ps
     - +32.7 ps
   * - worst data slew, SS (limit 90 ps)
     - 81.0 ps
     - 83.2 ps
     - 82.8 ps
   * - ``clk`` insertion, SS (its base; limit 350 ps)
     - 349.1 ps (345.1 ps)
     - 347.2 ps (344.3 ps)
     - 351.4 ps (344.7 ps), over
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - every check passed (on pending rows removed since)

The ECO's ``clk`` latency is 3 to 7 ps longer than the base's at SS (4.0 ps
in release 1.1), all of
it from coupling of the ECO's new wires to the clock tree (run eco-r5: the
ECO layout with the base's extraction reads the base's 344.7 ps). A top that
balances its clock to the block's views should take the ECO revision's
latency from the ECO revision's own views, not the base's.

Check results
-------------

``make views`` and ``make views-bad`` ran on the build folder of runs signoff-r3
(base) and eco-r3 (ECO). Every check passed on the good views and failed on both
bad ones (table below). ``make views`` on the build folders of runs
release-r4, release-r5 and release-r6 (release 1.1) passed every check
again with the same figures to within 0.02 ps and 0.1 point; ``make
views-bad`` ran on the build folders of release-r5 and release-r6 and
failed both bad views of both revisions there; it did not run on
release-r4's:

.. list-table::
   :header-rows: 1

   * - check
     - base SS
     - base TT
     - base FF
     - ECO SS
     - ECO TT
     - ECO FF
   * - LEF: 796 pins, 212.112 x 164.160 um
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
     - 0.59
     - 0.56
     - 0.57
     - 0.59
     - 0.56
     - 0.58
   * - shortest clock to output below the model
     - 5.6%
     - 5.1%
     - 4.7%
     - 5.5%
     - 5.0%
     - 4.6%
   * - LEF with ``clk`` moved and the outline cut
     - fails on both faults
     -
     -
     - fails on both faults
     -
     -
   * - SS model checked as the FF one
     -
     -
     - fails, 2,824 figures off, worst 282.7 ps
     -
     -
     - fails, 2,824 figures off, worst 283.5 ps

The pin tables of the two revisions, as ``make views`` writes them, are
identical.

Not run or not checked:

* A Liberty model of the shift mode. The models are of the functional mode only,
  and the top times scan shift with the shift SDC on the block's netlist and SPEF.
* The GDS, the netlist and the SPEF are copies of the revision's files, and the
  SDC by mode is written by the timer. No check of ours reads them back.
* No chip top has been timed on these views, so the models have not been
  compared with flat timing across the two levels.
