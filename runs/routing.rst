Routing: the pass-through's tracks and repair on the global routes
==================================================================

``make global_route`` routes the repaired clock-tree database on M2 to M7 with
a quarter of each layer held back for the detailed router, clock trunks on M4
to M7. These runs decided two settings: how the pass-through keeps the M6
tracks that the floorplan reserved for it over the macro band, and how often
the repair on the global routes is run. All are on the RTL at commit 94ec6bf.

The pass-through's tracks
-------------------------

Routed with everything else and no priority, the long nets of the bus (the
2,106 nets over 20 um of pin span, which cross the band) took barely half of
their wire on M6. The rest ran on M2 and M4 through the strips and channels,
where the channel logic needs those tracks, and the router ended 4,753 tracks
into its reserve, 4,107 of them on M6. The long nets now keep to M5 to M7 and
are routed first and give way last, with a length limit of 1.5 times their pin
span plus 5 um (``tools/layout_hooks.tcl``, since OpenROAD has no command for
either). The detailed router gets the same priority.

.. list-table:: Long pass-through nets, share of their wire by layer
   :header-rows: 1

   * - Run
     - M6
     - M5 and M7
     - M2 to M4
     - Wire over pin span
     - Router's overflow into its reserve
   * - global route, no priority
     - 52.3 %
     - 14.4 %
     - 33.3 %
     - +24.4 %
     - 4,753 tracks
   * - global route, bus first on M5 to M7
     - 79.0 %
     - 20.9 %
     - 0 %
     - +26.1 %
     - 4,447 tracks
   * - detailed route of the final run
     - 79.8 %
     - 19.9 %
     - 0.3 %
     - +20.2 %
     - 0 violations

Every overflow above lies within the reserve: the router reports that all
those gcell edges still have free tracks (GRT-9010), and the detailed router
ends with no violation. The wire over pin span counts the jogs from the bus's
track to the flops' and drivers' rows and the global router's extra gcell on
each net, so it says little on its own.

Repair on the global routes
---------------------------

With one round of repair on the global routes (setup margin 10 ps), the
repair reached +28 ps on the pending-set pick, but legalizing its new cells and
routing them again lost 73 ps, and the extracted layout missed by 38 ps:

.. code-block:: text

   global route, after one round   func_ss setup worst_ps -45.0 failing 2
   final, extracted                func_ss setup worst_ps -38.1 failing 1
     u_grant_sched.u_pending.pointer_q[8] -> u_grant_sched.u_pending.search_group_q[0]

The repair now runs twice, with a setup margin of 20 ps, each round followed by
legalizing and the incremental global route.

.. list-table:: Worst setup slack at SS, functional mode
   :header-rows: 1

   * - Run
     - Global route
     - Final, extracted
   * - one round, 10 ps margin
     - -45.0 ps
     - -38.1 ps
   * - two rounds, 20 ps margin
     - +18.1 ps
     - +62.1 ps

The layout of the second row then went to sign-off's slack and electrical
checks, which ``runs/route_limits.rst`` records.

Not run: a global route of the bus alone with the rest held back, which
``runs/passthru_route.rst`` covers, and the typical corner.
