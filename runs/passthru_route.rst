Global route of the pass-through alone
======================================

The design review found that via stacks close much of M6 over the band, so
the 576-bit bus might not find straight tracks across it. The floorplan now
puts the macros' M4 supply stripes on M6 tracks, keeps the corridor between
the macro rows free of rows and rails, and places the bus's pins, in bit order,
on M6 tracks that no rail via stack closes. ``make pt_route`` then routes the
bus globally in a session of its own, on the detailed placement of the RTL at
commit 94ec6bf: every other signal net is removed, and the grid, macros and
pins stay.

The bus here is 4,096 nets: the ports to stage one, stage one through the
drivers that repair added to stage two, and stage two to the ports.

From ``build/flow/pt_route/pt_route.txt``, where each layer line gives the
router's resources, demand, use and overflow:

.. code-block:: text

   layer M4              902562         80096            8.87%             0 /  0 /  0
   layer M5             1216879         35613            2.93%             0 /  0 /  0
   layer M6              911860        132822           14.57%             0 /  0 /  0
   layer M7              905495         29618            3.27%             0 /  0 /  0
   layer Total          6015259        346598            5.76%             0 /  0 /  0

The final overflow is 0 on every layer; the bus takes most of its length on M6,
as planned, with M4 near the strips. The router's log shows that its first
pattern routes overflowed on 3,583 gcell edges, which its congestion rounds
cleared, and that 2.2 % of the die (the tightest gcells near (58, 17) um, at
116 %) is above what detailed routing can fill. The bus therefore still needs
its tracks kept for it when the rest of the design is routed. Detailed routing
of the bus was not run.
