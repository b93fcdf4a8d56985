Routed layout: slew and port buffers at sign-off
================================================

The first routed layout of the RTL at commit 94ec6bf (placed database with the
16.2 um M8 grid, ``make final``) passed sign-off's slack check and failed its
electrical check. We ran ``signoff run signoff/rce.toml --only
slack,electrical`` on it, fixed the flow, ran ``make final`` again and ran the
same check.

Failures
--------

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 84 pins over; worst rebuffer349/A 0.4755 ns (at most 0.32)
     fail slew/shift/SS: 84 pins over; worst rebuffer349/A 0.4755 ns (at most 0.32)
     fail port_buffers: 73 ports meet logic with no buffer or pad between: ack_ready, ack_valid,
          hdr_data[97], hdr_valid, pt_in_side[0] and 68 more
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.061107 hold_slack_ns=0.004003

All 84 pins lie on the scan_en tree (scan enable pins of flops and clock gates,
and the buffers between them). scan_en is held by case analysis in both modes,
0 in ``func`` and 1 in ``shift``, so the repairs in layout saw its tree as
quiet and left its slew alone, while sign-off holds every pin to the Liberty
limit. No stage had put a buffer on the ports either.

Fixes
-----

- The repair after the tree now starts with ``buffer_ports``, and it and every
  ``repair_design`` run with the case analysis on scan_en lifted; the
  constraints are read again afterwards (``flow/scenes.tcl``).
- ``repair_design`` keeps 15 % of the slew limit and 10 % of the load limit in
  hand for what routing adds.
- With those, 21 nets still missed the slew limit once routed and extracted.
  They cross the macro band, find its M6 tracks taken by the pass-through, and
  detour: ``net1447`` has a pin span of 54 um and 330 um of wire, 198 um of it
  on M7, for 731 ps of slew. The detailed route stage now extracts the routed
  wires, repairs the slew there, gives the nets that repair leaves over the
  limit wires of twice the width and spacing, and routes the changes again.
  One such round took the 21 nets to none.

Result
------

.. code-block:: text

   detail_route  slew_missing_nets_route_0 21, slew_missing_nets_route_1 0, violations 0
   final         slew_violations 0, capacitance_violations 0
   PASS  electrical   13 of 13 items passed
     slew/func/SS: 0 pins over; worst rebuffer9527/A 0.3157 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.041141 hold_slack_ns=0.014127

.. list-table:: Sign-off figures, before and after
   :header-rows: 1

   * - Figure
     - First route
     - After the fixes
   * - Setup slack, worst (``func``, SS)
     - +61.1 ps
     - +41.1 ps (``dp_rst_n`` to its synchronizer)
   * - Setup slack, core_clk / dp_clk (SS)
     - not read
     - +50.7 ps / +156.6 ps
   * - Hold slack, worst (FF)
     - +4.0 ps
     - +14.1 ps
   * - Pins over the slew limit (SS)
     - 84
     - 0
   * - Ports without a buffer
     - 73
     - 0
   * - Router violations
     - 0
     - 0
   * - Standard cells / cell area
     - 75,804 / 10,669.6 um2
     - 76,967 / 10,754.6 um2
   * - SLVT share
     - 9.9 %
     - 5.0 %

The worst core_clk path at SS runs from a tracker write buffer's read pointer
through its forwarding mux into ``u_tracker.c3_map``. Hold is tightest on scan
shift paths at FF (+14.7 ps in ``hold.rpt``). Paths that touch the SRAMs rest on
their typical-only view, so their figures are estimates. The layout's own
report after extraction (``build/flow/final/timing.txt``) read +38.4 ps on
core_clk and +15.1 ps of hold.

Not run: every other sign-off check, DRC and LVS of the GDS among them. The
placed database under this layout still has the 16.2 um M8 grid, not the grid
that the front end has since frozen, so ``make final`` has to run again on the
new placement.
