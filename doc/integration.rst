Integration notes for the receive reliability engine
====================================================

``rce`` is the receive reliability engine of the NIC. It takes header
descriptors from the receive parser, answers each data packet with a
selective acknowledgment and grants credit to senders, and it carries the
receive payload bus of port 0 from its west edge to its east edge on a clock
of its own. It is delivered as one flat hardened block on ASAP7, 237.330 by
158.220 um, with 16 ``fakeram_256x64`` macros inside. Its ports, descriptors,
registers and resets are specified in *Interface of the receive reliability
engine*, called the interface page below, and its design in *Plan of the
receive reliability engine*.

Four databases are delivered. The release database is release 1.0's, the
one that ``make final`` builds and that sign-off signed off. The ECO database
is the release database after the late kit update, closed by ECO (``make
eco``) and signed off again at the raised wire capacitance. The 900 MHz grade
is a new database of the same RTL with ``core_clk`` at 1.111 ns, built on the
updated kit and re-closed by a clock-sink ECO (see The 900 MHz grade). The
grade with the grant hold is the grade's flow run on the RTL with
``CTRL.GRANT_HOLD`` added (see The grant hold).
A chip at 800 MHz takes the ECO database, and one at 900 MHz the grade with
the grant hold, in the same place. The README names
the run and commit behind each figure, and runs/ holds the records.

Views
-----

``make views`` collects the hand-off views of the release database in
``build/flow/views/``, ``make eco-views`` those of the ECO database in
``build/flow/eco/views/``, ``make clock-eco-views GRADE=900`` those of the
grade in ``build/flow_900/clock_eco/views/``, and ``make views GRADE=900
VARIANT=hold`` those of the grade with the grant hold in
``build/flow_900_hold/views/``. Each writes the abstract, the parasitics and
the timing models from the final database, and copy the netlist, the GDS, the
constraints and the pass-through pin order beside them. Each fails when a
file is missing or empty, or when a fresh OpenROAD session cannot read the
abstract, the models and the SPEF back against the netlist. Nothing built is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File, in ``build/flow/views/`` or ``build/flow/eco/views/``
     - Notes
   * - LEF abstract
     - ``rce.lef``
     - the outline, the signal pins and the VDD and VSS pins on M9, with
       every layer from M1 to M9 blocked over the whole block
   * - Liberty timing models
     - ``rce_MODE_CORNER.lib``, for MODE ``func`` or ``shift`` and CORNER
       ``ss``, ``tt`` or ``ff``
     - six files, each with one cell ``rce`` in a library of the file's
       name, timed on its corner's SPEF with propagated clocks, each written
       in a session of its own; timing only, no power
   * - SPEF
     - ``rce_ss.spef``, ``rce_tt.spef``, ``rce_ff.spef``
     - the routed signal nets with their coupling capacitance, each corner
       extracted in a session of its own. The kit has one set of extraction
       rules, so the three files of a database are alike. The ECO's are
       extracted with the kit update's rules, 8 % more capacitance on every
       routing layer.
   * - Netlist
     - ``rce.v``
     - the routed netlist with scan stitched, fillers left out, no supply pins
   * - GDS
     - ``rce.gds``
     - the kit's cell layouts merged, and each SRAM as its outline and pin
       labels (see SRAM)
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - one SDC for each mode, in ps and fF, kept by hand
   * - Pass-through pin order
     - ``pt_pin_order.txt``
     - see Pins; the ECO leaves it as it is

The routed DEF of each database is ``build/flow/final/rce.def`` and
``build/flow/eco/final/rce.def``, and the scan chains are in
``build/flow/scan_stitch/chains.txt`` for both.

The chip can place the block from its LEF and time it from the Liberty models,
or time it flat from the netlist and the SPEF. Each model is written from its
mode's SDC without the ``set_driving_cell`` line, so that no arc counts the
input driver that the SDC assumes. A model carries the clock latency to the
block's registers, so the chip balances its own tree against it. Ports with no
timing path inside the block have no arcs. These are the descriptor bits that
the interface page gives as zero, the header bits that the engine ignores, and
``scan_en``, which each mode holds by case analysis. Timing through the SRAMs
rests on their typical-only model and is an estimate.

Pins
----

Signal pins lie on the die edge on the layer's routing tracks. West and east
pins are on M4 and M6, north and south pins on M5. Within each group the pins
follow the order of their names (``hdr_data[0]`` to ``hdr_data[127]``, then
``hdr_ready`` and ``hdr_valid``), from south to north on a vertical edge and
from west to east on a horizontal one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Place, um
   * - ``hdr_data[127:0]``, ``hdr_ready``, ``hdr_valid``
     - west, M4
     - y = 98.460 to 153.852, north of the macro band
   * - ``pt_in_data[511:0]``, ``pt_in_side[63:0]``
     - west, M6
     - y = 2.256 to 96.208, across the macro band, in the pin order file
   * - ``pt_out_data[511:0]``, ``pt_out_side[63:0]``
     - east, M6
     - at the height of the matching input bit
   * - ``gnt_data[63:0]``, ``gnt_ready``, ``gnt_valid``
     - north, M5
     - x = 12.972 to 112.860
   * - ``ack_data[127:0]``, ``ack_ready``, ``ack_valid``
     - north, M5
     - x = 124.092 to 224.748
   * - ``dp_clk``, ``dp_rst_n``, ``scan_in[16]``, ``scan_out[16]``
     - south, M5
     - x = 4.284 to 11.052, under the west strip
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south, M5
     - x = 33.516 to 47.148, under the first channel
   * - ``core_clk``, ``core_rst_n``, ``scan_in[7:4]``, ``scan_out[7:4]``
     - south, M5
     - x = 85.548 (``core_clk``) to 99.516, under the second channel
   * - ``scan_en``, ``scan_in[11:8]``, ``scan_out[11:8]``
     - south, M5
     - x = 137.820 (``scan_en``) to 151.644, under the third channel
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - south, M5
     - x = 190.092 to 203.676, under the fourth channel
   * - ``scan_in[17]``, ``scan_out[17]``
     - south, M5
     - x = 227.436 and 231.948, under the east strip

The pass-through bits sit in bit order from the south, ``pt_in_data[0]`` to
``pt_in_data[511]`` and then ``pt_in_side[0]`` to ``pt_in_side[63]``, each on
an M6 track that no rail via stack of the block closes. The spacing is not
uniform, because those tracks are not. Bit i leaves on the east edge at the
height at which it enters on the west edge, so the payload bus can run straight
through the chip on M6. The floorplan stage writes the order, one line a bit,
with the input pin at x = 0 and the output pin at x = 237.330 um:

.. code-block:: text

   # bit input output layer y_um
   0 pt_in_data[0] pt_out_data[0] M6 2.256
   1 pt_in_data[1] pt_out_data[1] M6 2.320
   575 pt_in_side[63] pt_out_side[63] M6 96.208

The file is written again with every floorplan run, so the copy from the
delivered build is the one to take. The pass-through pins did not move when
the power grid was frozen (runs/grid_ir.rst).

The pass-through has no handshake and a fixed latency of two ``dp_clk``
cycles, so a beat sampled at the west pins at edge k is on the east pins from
just after edge k + 1. Stage one sits at the west end of the band and stage
two at the east end.

Clocks and port budgets
-----------------------

``core_clk`` runs at 1.25 ns in functional mode and ``dp_clk`` at 1.00 ns,
asynchronous to it; both shift at 10 ns. Nothing crosses between the two
clocks inside the block.

.. list-table::
   :header-rows: 1

   * - Clock, database
     - Insertion delay, SS
     - Insertion delay, TT
     - Insertion delay, FF
     - Skew at the port registers, SS
   * - ``core_clk``, release
     - 364.4 ps
     - 258.7 ps
     - 199.1 ps
     - 25.4 ps (442 registers)
   * - ``dp_clk``, release
     - 328.8 ps
     - 237.7 ps
     - 186.0 ps
     - 7.2 ps (1,152 registers)

The insertion delay is the mean clock arrival at the block's registers from
the clock pin, and the skew is the spread of the port registers about it,
both from sign-off's timing of the extracted release database in run
``release_6``. The ECO changes no clock tree cell or wire (sign-off's frozen
check), and its delays are longer only because its parasitics carry the kit
update's 8 % of wire capacitance; its clocks were not reported since the
grant scheduler's room change, because its sign-off did not reach its end.
A chip built with the update balances against the ECO's.

Every port budget is the time that the chip may use outside the block, and it
counts from the block's mean register arrival, not from the clock pin. A
``core_clk`` input with 500 ps outside must therefore reach its pin within
500 ps of the moment the block's registers see the edge, so the chip has to
balance the latency above against its own registers on the other side of each
link. The hold budget outside is 0 ps on every port, and the block holds its
inputs against data that changes at that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, outside
     - Output, outside
   * - ``hdr_valid``, ``hdr_data``
     - ``core_clk``
     - 500 ps
     -
   * - ``hdr_ready``
     - ``core_clk``
     -
     - 500 ps
   * - ``gnt_ready``, ``ack_ready``
     - ``core_clk``
     - 650 ps
     -
   * - ``gnt_valid``, ``gnt_data``, ``ack_valid``, ``ack_data``
     - ``core_clk``
     -
     - 650 ps
   * - ``pt_in_data``, ``pt_in_side``
     - ``dp_clk``
     - 400 ps
     -
   * - ``pt_out_data``, ``pt_out_side``
     - ``dp_clk``
     -
     - 450 ps
   * - ``scan_en``, ``scan_in[15:0]``, ``core_rst_n``
     - ``core_clk``
     - 500 ps
     -
   * - ``scan_out[15:0]``
     - ``core_clk``
     -
     - 650 ps
   * - ``scan_in[17:16]``, ``dp_rst_n``
     - ``dp_clk``
     - 500 ps
     -
   * - ``scan_out[17:16]``
     - ``dp_clk``
     -
     - 650 ps
   * - every port, scan shift mode
     - its functional clock
     - 3,000 ps
     - 3,000 ps

The block assumes that each input is driven by a BUFx4 (RVT) and that each
output drives 10 fF. Setup uncertainty is 30 ps and hold uncertainty 10 ps on
both clocks. Every link signal is registered at the block edge, and each
switching port has a buffer of its own.

The SDCs take the mean register arrival from a Tcl file of the sign-off
command (``source /opt/signoff/sdc.tcl``, procedure ``at_mean_arrival``),
which sets a reference pin for each clock once the tree is built. A chip-level
run that reads these SDCs needs the same file, or must replace the reference
pin by the latency above.

Resets
------

``core_rst_n`` resets the engine and ``dp_rst_n`` the pass-through's
sideband. Both are active low and asynchronous at the pin, and each goes
through a two-flop synchronizer on its own clock, so the chip may drive them
from any clock or none. Section Resets of the interface page gives the edges
at which each reset takes effect, the minimum pulse, the memory sweep after a
core reset and when ``hdr_ready`` rises again. Each reset alone leaves the
other domain running.

The two resets may be asserted and released in any order, and either may
toggle while the other is held. At power-up the chip holds both for at least
four cycles of their clocks with the clocks running, and releases
``core_rst_n`` at least 260 ``core_clk`` cycles before it first offers a
header, or it waits for ``hdr_ready``, which the link's handshake does anyway.

In functional mode the constraints time each reset pin only as a maximum
delay of one period of its clock from the pin to the synchronizer, with no
hold check. In scan shift the tester holds both reset pins high, and the
synchronizers' first stages take scan data and not the pins.

The shift constraints differ between the databases. Release 1.0's database
and its ECO were signed off with shift constraints that time the reset pins
like data inputs, with a 0 ps hold budget at the pin. That is safe, but it put
hold buffers between each pin and its synchronizer (eight on ``core_rst_n``,
four on ``dp_rst_n``), and those buffers leave the same pin's functional bound
the least margin of any path in both databases (+20.4 and +9.8 ps). The
900 MHz grade's shift constraints (constraints/shift_900.sdc) give the reset
pins the functional mode's bound of one period and no hold check, as the scan
protocol allows. A chip that reads the block's SDC in shift takes the one
delivered with the database that it uses.

Scan
----

Every flop of the block is a scan flop in one of 18 chains, and every clock
gate takes ``scan_en`` as its test enable, so every flop shifts. ``scan_en``
is low in functional mode and high in shift mode, and both clocks shift at
100 MHz. There is no compression, and the chains share no clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Pins
   * - 0 to 15
     - ``core_clk``
     - 690 to 692 each
     - four chains under each channel, chains 4c to 4c + 3 under channel c
       (c = 0 in the west)
   * - 16
     - ``dp_clk``
     - 577
     - west strip, with the first pass-through stage
   * - 17
     - ``dp_clk``
     - 577
     - east strip, with the second pass-through stage

The chains are stitched by location after the first global placement, and
their lengths can change by a flop or two from one build to the next. The
stitch stage writes each chain on one line of ``chains.txt``, as ``chain``,
its number, its clock, its length and its flops from ``scan_in`` to
``scan_out``.

The scan flops (SDFH) have only an inverting output, so every stage inverts.
A chain with an odd number of flops delivers its ``scan_in`` pattern inverted
at ``scan_out``, and a chain with an even number delivers it true. In the last
flush check, on the placed netlist, chains 0 (690 flops) and 5 (692) came out
true and the other 16 inverted (``make check-scan-flush``). Pattern tools must
take each chain's polarity from the ``chains.txt`` of the delivered netlist,
not from this page. Each reset synchronizer's second stage follows its first
stage in its chain.

The ``scan_out`` ports are tied low in the RTL and driven only once the chains
are stitched in layout. No ATPG and no at-speed test have been run.

Power
-----

The block has one supply, VDD at 0.70 V typical (0.63 V at the slow corner),
and ground VSS. Standard-cell rails are on M1 and M2, straps on M8 and M9, and
signals on M2 to M7. The block's supply pins are its M9 straps, 0.96 um wide
and the full height of the die. VDD straps are centred at x = 3.160 + 4k um
(k = 0 to 58) and VSS straps at x = 5.160 + 4k um (k = 0 to 57). The chip
connects to them from above, and nothing of the chip should be routed over the
block on M1 to M9. The ECO leaves every supply wire and via as it is.

Bump plan
~~~~~~~~~

The block's drop is analysed with 16 um bump pads over its M9 straps, on one
lattice of 25 um centred on the die, ten columns by six rows. VDD takes the
sites in even columns and rows and VSS those in odd ones, so each net's bumps
are 50 um apart, the two nets' arrays are offset by 25 um both ways, and each
net has 15 bumps. The plan looks the same to both nets after a half turn, but
the grid is not: at the east end of the west strip the VSS rails hang from
one strap column over their last 4 um, against two for VDD, so VSS drops more
there (runs/vss_drop.rst, and the plan's Power grid section).

.. list-table::
   :header-rows: 1

   * - Net
     - Pad centres, um
     - Bumps
     - Feed points
   * - VDD
     - x = 6.165 + 50i (i = 0 to 4), y = 16.61 + 50j (j = 0 to 2)
     - 15
     - 228
   * - VSS
     - x = 31.165 + 50i (i = 0 to 4), y = 41.61 + 50j (j = 0 to 2)
     - 15
     - 228

The pads of the west VDD column and the east VSS column overhang the block
by 1.8 um. Each pad feeds its net at four points along each of the four straps
of that net under it, and every feed point is held at the ideal supply. The
ir stage (``make ir``) writes the plan to ``build/flow/ir/bumps.txt`` and the
points to ``build/flow/ir/sources.toml``, which sign-off reads from
``signoff/rce.toml``. If the chip's bumps land elsewhere, the block's drop has
to be run again with the real feed points.

Drop
~~~~

Sign-off's static drop from the feed points to the cell pins, at the typical
corner on the workload's power over its measured window, is 1.024 % (7.17 mV)
on VDD and 1.316 % (9.21 mV) on VSS for the release database (run
``release_6``). The ECO database passed the same check there at the raised
capacitance. Both rest on the SRAM's typical-only Liberty and are
estimates. Drops in a hierarchy add, so these are the block's share of the
chip's 2.5 % per rail, and everything above the feed points (package, bumps
and chip metal) comes on top. If the cells are to see no more than 2.5 % in
all, the chip has about 1.2 % left above the block's feed points on each rail.

Sign-off's workload power at the typical corner, over the measured window, is
56.4 mW for the release database and 57.0 mW for the ECO (runs ``release_6``
and ``so_eco_record``), 37.0 mW of it in the 16 macros. The macros' figure
comes from their Liberty with ungated clocks, about 2.3 mW each, which covers the specification's 2.0 mW per macro.

SRAM
----

The kit has no layout of ``fakeram_256x64``, so the GDS draws each of the 16
instances as its outline and pin labels. The block's DRC and LVS therefore did
not see the inside of the macro, nor the spacing of the macro's own shapes to
the block's wires. The chip must merge the macro's real layout and run DRC
again over the block.

One fault is known to wait there. In the macro's LEF every signal pin spans
x = 0 to 0.024 um, and the M4 supply stripes start at x = 0.048 um, so 35 of
its pins (16 bits each of ``rd_out`` and ``wd_in``, ``addr_in[1]``,
``addr_in[5]`` and ``we_in``) face a stripe of the same macro 24 nm away
against M4's 40 nm. When the GDS drew the LEF's shapes, DRC marked those gaps
(runs/drc_markers.rst). Every marker lay between the pin and the macro's own
stripe; at each, the block's routed wire ended flush on the pin's inner edge
and came no closer to the stripe than the pin does. A macro whose layout keeps
its stripes 40 nm from its pins clears them, and the block's wires then meet
the rule as well.

The macros' supply pins are M4 stripes, joined to the block's M8 straps by
via stacks. Their clock pins are not gated and hang on the register tree.

Kit-update ECO
--------------

The late kit update bans every cell with a series stack of four or more
transistors and every SLVT sequential cell, and raises wire capacitance by 8 %
on every routing layer (runs/kit_damage.rst). The release database holds
2,364 banned instances, all four- and five-input AND and OR gates, and no
banned sequential cell. The ECO (runs/eco.rst) replaced each by a three-input
gate of the same name in the same place, fed by a new two- or three-input
gate, repaired hold behind them at the raised capacitance, and routed only the
nets on the changed cells. Ports, pins and their order, the outline, the
macros, the rows, the clock tree, the power grid and the place of every cell
that it kept are as in the release database.

The counts below are those of the database built since the grant scheduler's
room change (runs ``release_6``, ``so_rce_slack`` and ``so_eco_slack``, the
ECO's own checks and its flow report).

.. list-table::
   :header-rows: 1

   * - Class
     - Count
   * - Banned cells replaced in place by a three-input gate
     - 2,364 (AND4 1,300, AND5 553, OR4 267, OR5 244)
   * - Feeder gates added
     - 2,364
   * - Repair buffers added (hold and slew)
     - 482, 2 of them for slew
   * - Slew: faster flavour of a driver
     - 5
   * - Standard cells changed, share of the release's 76,678
     - 5,215, 6.80 %; none moved
   * - Setup, worst, before and after (sign-off)
     - +8.7 ps at the kit's RC, +0.2 ps at the raised RC
   * - Hold, worst, before and after (sign-off)
     - +11.5 ps, +10.8 ps

The 900 MHz grade
-----------------

The grade is a third database: the same RTL with ``core_clk`` at 1.111 ns,
built on the updated kit from synthesis on (``make final GRADE=900``, in
``build/flow_900``), then re-closed by a clock-sink ECO on its routed
database (``make clock-eco GRADE=900``; the database is
``build/flow_900/clock_eco/final/``), and signed off by
signoff/rce_900.toml. It takes release 1.0's place in the chip unchanged: its
outline, pins, pin order and bump plan are release 1.0's, and sign-off's
frozen check holds its ports, pin shapes, pin order and outline to release
1.0's final DEF. Its views come from ``make clock-eco-views GRADE=900`` in
``build/flow_900/clock_eco/views/``, the same set as the other databases,
with the SPEF of each corner extracted at the raised capacitance.

The ECO moved two registers' clock pins to a sibling leaf buffer of their
gated clock and gave a third a leaf buffer of its own (``eco_clock_leaf_0``,
a BUFx12f on the parent net of its gated clock), since the tree builder had
hung them on leaf buffers 38 to 45 um away and sign-off read up to 203 ps of
clock slew at TT there, against 60 (runs/release_8.rst). Seven nets were
routed again; no other cell moved.

What differs from release 1.0's databases:

- ``core_clk`` at 1.111 ns (constraints/func_900.sdc), and the reset pins'
  functional bound of one period follows it.
- The shift constraints (constraints/shift_900.sdc) give the reset pins a bound
  of one period and no hold check (see Resets).
- No banned cell is used anywhere, and every timing figure is at the raised
  wire capacitance.
- Twelve groups of spare cells (below).
- The netlist is synthesized afresh, so cell and net names differ from release
  1.0's. Register names are the RTL's in all three databases.

The grade's figures on the ECO's database, beside release 1.0's ECO
database, both from run ``release_9``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Release 1.0's ECO database
   * - Setup, worst at SS
     - +19.5 ps (``gnt_ready`` into its skid buffer)
     - +0.2 ps (``dp_rst_n`` into its synchronizer)
   * - Hold, worst at FF
     - +10.1 ps
     - +10.8 ps
   * - Worst slew, of 320 ps
     - 298.9 ps
     - 303.1 ps
   * - Power on the workload, TT
     - 63.4 mW
     - 57.0 mW
   * - Static drop, VDD and VSS
     - 1.011 % and 1.647 %
     - 1.060 % and 1.362 %
   * - Standard cells (own check), SLVT share
     - 80,223, 16.4 %
     - 79,524, 6.3 %

The port budgets are release 1.0's in time (500 ps outside the block on the
header link, 650 ps on the grant and acknowledgment links), so at 1.111 ns
the block keeps 139 ps less of each cycle on those ports. A chip that
balances against the grade takes its own views' clock latency, not release
1.0's.

Spare cells
~~~~~~~~~~~

Each group holds a tie cell (``TIELOx1``, net ``spare_N_tie_low``) and these
cells, named ``spare_N_0`` to ``spare_N_12`` in this order: two
``NAND2x1``, two ``NOR2x1``, two ``INVx2``, one ``BUFx4``, one ``AOI22x1``,
one ``OAI22x1``, one ``NAND3x1``, one ``XOR2x1`` and two ``SDFHx1``, all RVT.
Every gate input is on the group's tie net and every gate output is open. The
flops are clocked by their unit's clock port, take ``scan_en``, and sit in the
scan chains like every other flop, their data input on the tie net. A metal
fix connects a spare's inputs and output in place of the tie and leaves the
flop's scan path as it is.

.. list-table::
   :header-rows: 1

   * - Groups
     - Unit, clock
     - Centres, um
   * - 0 to 3
     - grant scheduler, ``core_clk``
     - (24.4, 125.0), (87.9, 132.7), (152.5, 126.8), (208.4, 121.5)
   * - 4, 5
     - sender state, ``core_clk``
     - (94.2, 81.9), (160.1, 64.3)
   * - 6, 7
     - record tracker, ``core_clk``
     - (87.7, 53.8), (111.5, 70.2)
   * - 8
     - intake, ``core_clk``
     - (31.4, 104.2)
   * - 9
     - acknowledgment builder, ``core_clk``
     - (159.8, 139.3)
   * - 10, 11
     - pass-through, ``dp_clk``
     - (3.8, 49.4), (232.2, 49.4)

The centres are where the placement stage put each group
(``build/flow_900/place/spares.txt``), before legalizing moved each cell to
the nearest free site.

The grant hold
--------------

The fourth database is the grade with ``CTRL.GRANT_HOLD``, laid out from the
RTL with the hold added by the grade's flow and settings (``make final
GRADE=900 VARIANT=hold``, in ``build/flow_900_hold/``) and signed off by
signoff/rce_900_hold.toml. It takes release 1.0's place in the chip as the
grade does: sign-off's frozen check holds its ports, pin shapes, pin order and
outline to release 1.0's final DEF, and its bump plan is the same. Its views
come from ``make views GRADE=900 VARIANT=hold`` in
``build/flow_900_hold/views/``, the same set as the grade's. Its cells,
wires and clock tree are its own, so a chip that took the grade reads this
database's LEF, Liberty and SPEF and times again. The port budgets of Clocks
and port budgets still hold.

``CTRL`` bit 1, ``GRANT_HOLD``, stops every grant of nonzero size while it is
1, and grants resume from the credit edges as they stand when it is cleared
(the interface page's section Grant hold). With the write carried out at edge
w, the last grant of nonzero size is taken into the output buffer at edge
w + 1, at most two leave after it, and after a clear the first can leave at
edge w + 3. Size-0 grants from the queue still leave during a hold.

An entry that owes a size-0 grant counts as eligible, so ``IDLE_LIMIT`` never
gives it up; only cycles with neither a grant size above zero nor a size-0
grant owed count as idle. Under a hold its grant goes through the pick after
the clear, by edge w + 34 with ``gnt_ready`` high, or leaves from the queue
when ``RESIDENCY_LIMIT`` writes the entry back during the hold. The rule is
the same in every database, release 1.0 included, where it shows while
``gnt_ready`` stays low for longer than ``IDLE_LIMIT`` (the interface page's
section Admission and residency).

.. list-table:: Which database has the bit
   :header-rows: 1

   * - Database
     - ``CTRL`` bit 1
   * - Release 1.0, its kit-update ECO, the 900 MHz grade
     - unused: a write does nothing and it reads 0
   * - The grade with the grant hold
     - ``GRANT_HOLD``

What differs from the grade: the two registers of the hold,
``u_intake.grant_hold`` and ``u_grant_sched.grant_hold_q``, each a scan flop
in the chains, and the logic around the pick enable and the read of ``CTRL``
(the plan's section The grant hold). Its figures are in the README, by run.

Timing views and corners
------------------------

The block is timed in two modes, ``func`` (``scan_en`` at 0) and ``shift``
(``scan_en`` at 1), each with its own SDC, at the corners below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM
     - Used for
   * - SS, 0.63 V, 100 C
     - ASAP7 NLDM, RVT, LVT and SLVT
     - typical view, derated by 10%
     - setup and hold in both modes
   * - FF, 0.77 V, 0 C
     - ASAP7 NLDM, RVT, LVT and SLVT
     - typical view, derated by 10%
     - hold in both modes
   * - TT, 0.70 V, 25 C
     - ASAP7 NLDM, RVT, LVT and SLVT
     - typical view
     - static drop and power, and sign-off's timing

The cells and nets carry 5% OCV, and the SRAMs 10% because they have a typical
view only. Sign-off extracts the release database with the kit's extraction
rules and the ECO database with the kit update's copy, whose capacitance is
8 % higher on every routing layer, at every corner.

Known limits
------------

- The SRAMs have a typical-only model. Every figure that rests on it is an
  estimate: timing through the macros at SS and FF (the typical view with a
  10% derate stands in for both), the macro power and the static drop.
- The GDS holds each SRAM as its outline and pin labels, because the kit has
  no layout of it, so the block's DRC and LVS did not see the macro's inside
  or its shapes' spacing to the block's wires (see SRAM).
- ASAP7's technology LEF has no antenna rules, so the antenna check of the
  block finds nothing, and wires that the chip brings to the block's pins are
  not checked by it.
- The drop assumes the bump plan above and ideal supplies at the feed points.
- Release 1.0's database and its ECO have no spare cells, so a logic fix after
  tape-out needs every layer. The 900 MHz grade and the grade with the grant
  hold have spare cells (see The 900 MHz grade), all unused.
- No ATPG and no at-speed test have been run; the scan chains are checked by a
  flush simulation only.
