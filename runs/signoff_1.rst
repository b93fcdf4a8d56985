First whole sign-off run
========================

Run ``signoff_1``: ``signoff run signoff/rce.toml -j 8`` on the layout that
``make final`` built from commit 654eca0 (the frozen grid of ec4eacc with two
rail-stack columns), with the sign-off configuration of ca8d9cf and the bench
of de2274f. It was the first run of every check on a routed GDS, in both
modes at SS, TT and FF.

The run ended SIGNOFF FAIL with 24 checks passed and five failed: structure,
crossings, DRC, the static drop and record. Slack, electrical, clocks, sdc,
constrained, exceptions, corners, parasitics, routing, LVS, power, gate-level
simulation, equivalence, coverage, mutants and goals passed. Setup was
+50.4 ps at SS and hold +15.5 ps, in both modes; power was 54.7 mW on the
workload.

.. code-block:: text

   FAIL  structure    fail constant_output: 50 constant outputs not listed under [[allow]] ...
                      fail unread_input: 13 unread inputs not listed under [[allow]] ...
   FAIL  crossings    fail other/core_rst_n: core_rst_n, dp_rst_n: matches no crossing that an
                      earlier entry has not taken
   FAIL  drc          fail rule/M4.S.2: 158 of 'Min. horizontal spacing between M4 : 40nm'
                      at (83.11, 68.12) in rce ... stock blocks have none
   FAIL  ir           fail drop/VSS: 2.6066 % (at most 2.5), 18.2 mV at rebuffer1616 (12.933, 41.04)
   ERROR record       error run: runs/signoff.csv has no row for rce: run once with --record
   figures: ... cell_area_um2=10581 power_mw=54.654 setup_slack_ns=0.050358 hold_slack_ns=0.015508

Causes and fixes
----------------

The constant outputs and unread inputs are the reserved bits of the
descriptors and responses, which the interface specification fixes at zero or
ignores. They are now listed with that reason. The shift-mode reset entry
matched nothing, because sign-off does not search the shift mode for
crossings, and it was removed.

Every M4.S.2 marker lies at the pin edge of an SRAM, with a 24 nm gap between
two shapes. The GDS drew each SRAM from its LEF, and the LEF draws the M4
supply stripes of the macro 24 nm short of its signal pins. A first fix left
the LEF obstruction out of the GDS (commit 4fab2de), which was the wrong
cause: ``signoff_2`` still found 174 markers. The GDS now draws the SRAM as an
outline with pin labels, as stock blocks do, and sign-off takes it as a black
box with its LEF pins. ``signoff run --only drc,lvs`` on that GDS passed (see
``signoff_2``).

The VSS drop peaked in the west strip, among the first pass-through stage,
whose 576 flops toggle at 1 GHz on the workload's random payload. That is a
heavier load than the 0.1 input activity of the flow's own estimate, which had
read 1.96%. The rail stacks now take three columns of cuts instead of two
(commit 4fab2de). The flow's estimate then fell from 1.67% to 1.37% on VDD and
from 1.81% to 1.74% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_1
     - after the fixes (flow's estimate)
   * - VDD drop, sign-off
     - within 2.5%
     - see ``signoff_2``
   * - VSS drop, sign-off
     - 2.61%
     - see ``signoff_2``
   * - VSS drop, flow at activity 0.1
     - 1.81%
     - 1.74%
   * - M4.S.2 markers
     - 158
     - see ``signoff_2``

The timing checks clocks, sdc, constrained and exceptions took 49 minutes,
most of it in the audit of the SDC, whose port budgets carry a reference pin
for every register. The record check needs a run with ``--record``, which
this one was not.
