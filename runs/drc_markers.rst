Where the SRAM's M4.S.2 markers lay
===================================

``signoff_2`` failed DRC on 174 M4.S.2 markers (40 nm horizontal spacing on
M4), and its report shows DRC as the only failed check. Its GDS drew each
fakeram_256x64 from the M4 pin shapes of its LEF, both the signal pins and the
VDD and VSS stripes. The GDS cell of the SRAM holds no obstruction shape, and
neither does the one that ``signoff_1`` read. Since 9889a6f the SRAM is an
outline with pin labels, and DRC passes. We wanted to know whether any marker
lay between an SRAM shape and a wire of the block, because the black box would
now hide such a fault.

``flow/drc_markers.py`` reads the markers from the windows' report databases
and checks them against ``violations.txt``. It then pairs the two edges of each
gap and names the shapes that lie on the metal side of every edge. The windows
are flat and carry no names, so the shapes are named from the hierarchical GDS
that ``signoff_2`` read, which is kept as ``rce_before.gds`` beside the run's
output. Before naming anything, the script checks that this GDS has the same M4
as the windows within 0.2 um of every marker. We ran the script on
``signoff_1`` and its GDS as well.

.. code-block:: text

   python3 flow/drc_markers.py --drc <signoff_2>/drc --gds rce_before.gds \
       --lef $PLATFORM_DIR/lef/fakeram_256x64.lef
   M4.S.2: 174 marker edges in violations.txt, 80 more in the windows' margins only
   markers whose surrounding metal differs between the windows and rce_before.gds: 0
   gaps in violations.txt (two marker edges each), by class
       87  SRAM shapes on both sides, a block wire flush with one of them
   gaps in violations.txt, by the shapes on the two sides
       87  SRAM signal pin + block signal wire / SRAM supply stripe
     x 30.928 and 30.952, y 2.256 to 2.280, gap 24 nm
       edge at x 30.928: SRAM supply stripe VSS of u_tracker.g_bank[4].u_sram.u_macro, (14.304,2.208;30.928,2.304)
       edge at x 30.952: routed wire of net _012915_, (30.952,2.256;36.216,2.28)
       edge at x 30.952: SRAM signal pin rd_out[0] of u_tracker.g_bank[4].u_sram.u_macro, (30.952,2.256;30.976,2.28)
   LEF signal pins closer than 40 nm to a supply stripe: 35 a macro, 560 in the layout,
   560 of them with a routed wire flush with the inner edge

Result
------

Every one of the 87 gaps is the same 24 nm gap on the pin edge of an SRAM. In
the LEF the signal pins span x = 0 to 0.024 um, and the supply stripes start at
x = 0.048 um. Where a pin overlaps a stripe in y, the pin's inner edge faces the
stripe's end 24 nm away. Of the macro's signal pins, 35 do (16 bits of
``rd_out``, 16 of ``wd_in``, ``addr_in[1]``, ``addr_in[5]`` and ``we_in``).
At every marker the routed wire of the pin's net also ends exactly on that
inner edge. The router ends the wire at the pin's centre and the default
extension of half a width reaches the edge, as in the DEF of ``signoff_2``:

.. code-block:: text

   - u_tracker.g_bank\[4\].u_sram.u_macro fakeram_256x64 + FIXED ( 14256 2208 ) FN ;
   - _012915_ ( u_tracker.g_bank\[4\].u_sram.u_macro rd_out[0] ) ...
     NEW M4 ( 30964 2268 ) ( 36204 * )

Further examples, all 24 nm gaps in ``violations.txt`` of ``signoff_2``:

.. list-table::
   :header-rows: 1

   * - Marker edges, x (um)
     - y (um)
     - SRAM
     - Pin and wire
     - Stripe
   * - 30.928, 30.952
     - 74.208 to 74.232
     - u_tracker.g_bank[0]
     - ``wd_in[3]``, net25091
     - VSS
   * - 83.106, 83.130
     - 68.112 to 68.136
     - u_tracker.g_bank[1]
     - ``rd_out[48]``, _013155_
     - VSS
   * - 83.106, 83.130
     - 40.656 to 40.680
     - u_tracker.g_bank[5]
     - ``addr_in[1]``, net25168
     - VSS
   * - 154.094, 154.118
     - 22.176 to 22.200
     - u_sender_state.g_bank[6]
     - ``wd_in[3]``, net16759
     - VSS

.. list-table:: Gaps by the shapes on either side (each gap gives two marker edges)
   :header-rows: 1

   * - Class
     - signoff_1
     - signoff_2
   * - SRAM shapes alone, no block wire
     - 0
     - 0
   * - SRAM signal pin with a routed wire flush on its edge, against an SRAM supply stripe
     - 79 (158 markers)
     - 87 (174 markers)
   * - A block wire alone on one side, or a wire past its pin
     - 0
     - 0
   * - A power wire or via of the block on either side
     - 0
     - 0
   * - In the windows' margins only, not listed (all of the second class)
     - 39
     - 40

So the answer is both. Every gap lies inside the SRAM's own abstract, between
its signal pin and its stripe, and no route could clear it, since a wire that
stopped shorter would still leave the pin there. Every gap also has a routed
wire whose end lies 24 nm from the stripe, and the black box now hides those
ends from the deck. If the macro's M4 lies where its LEF puts it, all 560 such
pins on the die (35 on each of the 16 SRAMs) break M4.S.2 both inside the macro
and at the block's wire. The kit has no layout of fakeram_256x64, so we can't
settle this here. A layout of the macro would settle it, and a LEF whose
stripes start at x = 0.064 um or more would take the gaps out of the abstract.
The router reported no violation at these pins.

The 16 markers that ``signoff_2`` found beyond the 158 of ``signoff_1`` all
come from one window over u_tracker.g_bank[2], which ``signoff_1`` did not
read. The other 158 lie at the same places in both runs.

Not run and open
----------------

- The deck itself was not run again. The counts cover what sign-off read (77
  of the 384 windows). The figure of 560 for the whole die comes from the LEF and
  the routed wires only.
- ``rce_before.gds`` was compared with the windows only on M4 near the markers.
  That it is the GDS of 4fab2de rests on that comparison and on its place beside
  the run. Given the black-box GDS of the same layout instead, the script stops
  with 254 markers whose metal differs.
- The report of ``signoff_2`` lists the hash of the black-box GDS. That GDS was
  written into the layout folder after the run's DRC had finished and before
  the report was, so the report does not name the GDS that its DRC read.
