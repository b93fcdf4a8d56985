Power grid and static drop on the placed floorplan
==================================================

The grid is frozen at the settings below. ``make ir`` runs the static drop on
the detailed placement with the typical views (0.7 V), an activity of 0.1 on
every input and 0.4 ohm a square on M8 and M9. Each net is fed at points along
its M9 straps under each bump pad (16 um pads, each net's bumps 50 um apart, the
two nets' grids offset by half a pitch), and the points go to ``sources.toml``
for sign-off. The design review (finding 8) asked for this run before the grid
is frozen. The stage fails when a net drops more than the specification's
2.5 %, and we aimed at 2.0 %. All runs here are on the RTL at commit 94ec6bf.

Cause
-----

The previous grid read 9.84 % on VDD and 4.76 % on VSS. M8, the only east-west
layer, had 0.48 um straps in bands of four rows every 16.2 um, which removed
13 % of the rows and gave each net 3 % of the height, plus 0.88 um straps over
the macros. East-west that is 13.5 ohm a square for each net, against 1.8
north-south on M9. The VDD bumps sit over the macro rows and the VSS bumps over
the channels, so the channels' VDD and the macros' VSS both come in sideways.
The worst places were the bottom of the channels on VDD (69 mV at (136.5, 4.6)
um) and the macros and strips on VSS (33 mV).

M8 can't lie on a rail of its own net either. The grid generator drops any via
stack whose footprint meets a shape on a layer that the stack passes, whatever
its net, so a strap over a rail takes that rail's stacks away. A first try with
0.36 um straps centred on the rails left rails with no stack and stopped the
generator. The straps now run midway between neighbouring rails.

That still left each macro's M8 as an island and each channel's M8 as a pocket.
The core grid's straps stop at each macro grid, so the two meet only through
M9 straps that cross the boundary between them. At a macro's side edge only one
net's strap can cross, whether one does depends on the strap pitch, and where
one does the two grids' V8 arrays can land 0.055 um apart (46 cut spacing markers in a trial with 3 um M9
straps and no halo). So we join the islands to the north and south, where each
M9 strap crosses. The macro grids have no halo north and south, the corridor
between the macro rows is packed with M8, and a band of M8 in the die margin
south of the core ties the south ends of all M9 straps together. Before the
band, the lower macro row and its channels were fed from the corridor alone.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch of each net (um)
     - Limit
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - the rows
   * - M8
     - rows, midway between rails, the nets in turn
     - 0.14
     - 0.54
     - 0.15, a 0.27 um gap less a 0.04 um stack pad and 0.04 um of space each side
   * - M8
     - macros, midway between the M4 supply stripes
     - 0.20
     - 0.768
     - 0.208, a 0.384 um step less a 0.096 um pad and 0.04 um each side
   * - M8
     - corridor (18 straps), die margin south of the core (4 straps)
     - 0.46
     - 1.0
     - packed at 0.04 um, under the 0.5 um from which M8 needs 0.5 um of space
   * - M9
     - everywhere, out to the die edge
     - 0.96
     - 4.0
     - four straps of each net under a pad, widest under 1 um at 0.5 um of space

The stacks from the rails and from the macros' stripes to M9 keep two columns of
cuts at a 0.114 um pitch, at the same places as before. A global route on M2 to
M7 found 4,238,352 tracks with this grid and 4,240,002 with the old stack
pattern, so the signals keep the capacity that they had.

For each net the mesh is now 1.67 ohm a square north-south and 1.54 east-west
(0.87 in the corridor). At the band's 1.9 W/mm2, a bump's 50 um square draws
6.8 mA, and spreading from a 16 um pad to the edge of its square costs
I R ln(b/a) / 2 pi, about 2.2 mV with b = 28 um, a = 8 um and R = 1.6 ohm a
square. The same estimate gave the old grid 6.7 mV where the analysis found
69 mV. The estimate does not see the islands and pockets or the local hot spots,
so the analysis decides.

Results
-------

The steps, each on the final placement:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - M8 between rails and between stripes, macro halo all round, M9 0.88 um
     - 2.51 %
     - 3.30 %
     - bottom of a channel at (97.7, 2.4) (VDD), lower macro row (VSS)
   * - M9 0.96 um
     - 2.37 %
     - 3.09 %
     - same
   * - packed corridor, no macro halo north and south
     - 2.01 %
     - 2.69 %
     - same
   * - band south of the core (frozen)
     - 1.84 %
     - 1.96 %
     - grant scheduler cluster at (73, 120), both nets

From the stage's ``ir.txt``:

.. code-block:: text

   VDD feed_points 280 drop_mv 12.90 drop_pct 1.843
   VDD worst_pin_mv 12.87 at 73.1 119.6 _077555_/VDD
   VSS feed_points 192 drop_mv 13.70 drop_pct 1.957
   VSS worst_pin_mv 13.71 at 72.0 119.3 _080997_/VSS

Worst drop by place, in mV and % of 0.7 V. The old grid's placement had the row
bands, so the places match but the cells don't.

.. list-table::
   :header-rows: 1

   * - Place
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - channels, lower row
     - 68.95 (9.85)
     - 7.02 (1.00)
     - 10.15 (1.45)
     - 9.55 (1.36)
   * - channels, upper row
     - 51.52 (7.36)
     - 7.86 (1.12)
     - 10.50 (1.50)
     - 7.10 (1.01)
   * - lower macro row
     - 7.72 (1.10)
     - 3.14 (0.45)
     - 32.69 (4.67)
     - 11.62 (1.66)
   * - upper macro row
     - 10.04 (1.43)
     - 3.46 (0.49)
     - 27.85 (3.98)
     - 10.32 (1.47)
   * - strips
     - 24.66 (3.52)
     - 4.08 (0.58)
     - 33.27 (4.75)
     - 12.29 (1.76)
   * - north of the band
     - 26.43 (3.78)
     - 12.87 (1.84)
     - 32.78 (4.68)
     - 13.71 (1.96)

The worst place on both nets is now local. It is a cluster of OA21x2 gates in
the grant scheduler, 92 cells drawing 0.37 mW in a 9 by 1.8 um patch, about
23 W/mm2 or nine times the average at this activity. Single rail stacks there
carry up to 146 uA, so about 6 of the 13.7 mV are in the stack. Three columns of
cuts would give 1.61 % and 1.74 %, but cost 2.8 % of the routing tracks (5 % on
M3 and M7), so we kept two. Shifting the M9 straps by 1 and 2 um either way gave
1.69 to 1.84 % on VDD and 1.94 to 1.97 % on VSS, always at that cluster, so the
result does not rest on where the straps happen to fall.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Rows
     - 1,815
     - 2,107
   * - Row area
     - 18,342.8 um2
     - 21,151.9 um2
   * - Placed utilization (floorplan check)
     - 57.8 %
     - 57.0 %
   * - Standard cells, cell area
     - 65,456, 9,504.5 um2
     - 62,109, 9,197.3 um2
   * - WNS core_clk, dp_clk
     - +76.5 ps, +129.6 ps
     - +184.2 ps, +211.4 ps
   * - Hold with ideal clocks
     - -10.0 ps
     - -11.5 ps
   * - RVT, LVT, SLVT
     - 82.9, 11.4, 5.7 %
     - 99.0, 0.9, 0.0 %

With the rows back, repair swaps fewer cells to faster ones and adds fewer
drivers. The first grid with M8 between the rails, on the placement of its own
run, read 2.64 % and 3.27 % with +125.3 ps and +193.0 ps.

Checks
------

- The floorplan check passes 28,915 checks and fails none.
- ``check_power_grid`` finds both nets connected after the grid and after
  detailed placement.
- The router's checker finds no marker on the grid. The grid stage now fails on
  any marker, and was seen to (116 spacing markers with 1.2 um M9 straps).
- The drop stage fails over the limit (seen with a 1.0 % limit), and the grid
  stage on M8 straps that don't fit between the stack pads (seen with 0.2 um).
- The pass-through keeps its pins and tracks: ``pt_pin_order.txt`` is unchanged,
  and ``make pt_route`` routes the bus alone with no overflow on any layer. M6
  has 894,635 tracks there against 911,860, because the rows that the bands
  removed carry rail stacks again.

Not run: the clock tree, routing, sign-off's drop with the workload's activity,
the early sign-off, equivalence and the fast corner. The drops rest on
vectorless activity and on the SRAMs' typical-only model, so they are
estimates. The router's checker also warns that six pairs of abutting macros
have pins or obstructions too near each other, which comes from the
floorplan, not the grid. The plan (Power grid) still gives the figures of an
earlier grid.
