Placement of the RTL
====================

The RTL at commit 94ec6bf (``ACTIVE_DEPTH`` 32) was taken from synthesis
through detailed placement with ``make all``, and through the CI targets with
``make ci-flow`` from an empty build folder. Timing is at the slow corner with
the functional constraints: ideal clocks, 30 ps of setup uncertainty, 5 %
derates on cells and nets and 10 % on the macros, scan flops in place and clock
gates as instantiated.

Floorplan
---------

The synthesized area gives a die of 237.330 by 158.220 um (1.5 to 1) at 52.92 %
starting utilization. The macro rows lie at 2.208 and 54.240 um, 813 M6 pitches
apart, which leaves a corridor of 10.032 um between them. The channels are
18.738 um wide and the pass-through strips 12.096 um. 742 M6 tracks across the
band clear the rail via stacks, and the 576 pass-through bits take 576 of them,
from 2.256 um (``pt_in_data[0]``) to 96.208 um (``pt_in_side[63]``), as
``pt_pin_order.txt`` lists.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS core_clk
     - WNS dp_clk
     - TNS
   * - Global placement and repair
     - +76.6 ps
     - +320.7 ps
     - 0
   * - Scan stitched
     - +64.5 ps
     - +129.2 ps
     - 0
   * - Detailed placement and repair
     - +76.5 ps
     - +129.6 ps
     - 0

Both clocks meet the targets at placement (-62 ps and -50 ps). Hold with ideal
clocks reads -10.0 ps. The placed netlist has 65,456 standard cells
(9,504.5 um2, 57.8 % utilization with taps and macros) and 5.7 % SLVT. Every
flop is a scan flop, in 16 chains of 690 to 692 flops on core_clk and 2 of 577
on dp_clk.

The worst paths run inside the grant scheduler:

.. code-block:: text

   u_grant_sched.u_pending.pointer_q[7]     -> u_grant_sched.u_pending.search_group_q[1]      76.5
   u_grant_sched.g_entry[23].u_entry.demand_q[10] -> u_grant_sched.u_output.skid_first_q[9] 77.2
   u_grant_sched.u_pending.search_next_q    -> u_grant_sched.u_pending.candidate_sender_q[1]  79.8
   u_grant_sched.idle_limit_q[10]           -> u_grant_sched.op_sender_q[3]                   81.5
   u_passthru.first_data[8]                 -> scan_out[16]                                  129.6
   u_passthru.first_side[7]                 -> u_passthru.out_side[7]                        233.8

Checks
------

- ``make equiv``: the equivalence check proves the placed netlist, without
  the scan outputs and with ``scan_en`` at 0, equal to the RTL (exit 0, the 16
  macros compared at their pins).
- ``make check-floorplan``: 28,915 checks pass, none fails.
- ``make early``: lock, placement, constrained, exceptions and sdc pass in both
  modes (SIGNOFF PARTIAL).
- ``make ci-flow`` from an empty build folder took 3 min 21 s on 8 threads, most
  of it in the early sign-off run.

Not run: clock tree, routing, hold repair, the fast corner and any extracted
timing. The macros' timing rests on their typical-only view.
