The 900 MHz grade
=================

The grade is built by the release flow with ``GRADE=900`` (doc/plan.rst,
section The 900 MHz grade): synthesis at 1.111 ns with the updated kit's
banned masters barred, the raised-RC estimates and extraction throughout,
release 1.0's die, and the corrected shift constraints. Every run below went
from synthesis to the final database in ``build/flow_900`` on 8 threads (the
detailed router on 4).

Runs
----

``grade_try0`` was the release flow's settings unchanged apart from the
grade's, before the plan's section was written, to see how far synthesis at
the grade's period and the flow's own repair go. It stopped at the clock
tree: no ``core_clk`` net lay within the 60 um reach of bank 7's state SRAM
clock pin (the nearest was 60.8 um away), because the new placement left
fewer registers beside that macro. The stage now takes the nearest nets within
the reach beyond the nearest one, and says so in its log. That changes nothing
where a net lies within reach, and release 1.0 rebuilt byte for byte after it.
The run then completed.

``grade_try1`` added the spare cells. Its first two attempts stopped in the
stitch stage, first on spare flops whose clock pin the placement stage had
left open (the pin's LEF type is CLOCK, not SIGNAL), then on spare flops set
dont-touch, which the stitch may not connect. The flops are now left free,
and the gates and ties stay dont-touch. The third attempt completed, and a
second build from the same inputs gave the same timing.

.. list-table:: Worst setup slack at SS (core_clk unless named), flow
   :header-rows: 1

   * - Stage
     - grade_try0
     - grade_try1
   * - detailed placement, ideal clocks
     - +55.2 ps
     - +58.4 ps
   * - clock tree, before repair
     - -72.8 ps (27 endpoints)
     - -69.7 ps (17 endpoints)
   * - timing repair
     - +40.7 ps
     - +35.7 ps
   * - global route
     - +26.7 ps
     - +48.3 ps
   * - final, extracted at the raised RC
     - +38.6 ps
     - +59.1 ps
   * - final, reset pins (path delay)
     - +98.6 ps
     - +121.4 ps
   * - final, dp_clk
     - +125.7 ps
     - +129.1 ps
   * - final hold at FF, core_clk and dp_clk
     - +6.1 ps, +10.8 ps
     - +15.8 ps, +16.1 ps

.. list-table:: Final netlists
   :header-rows: 1

   * - Figure
     - Release 1.0
     - grade_try0
     - grade_try1
   * - Standard cells
     - 77,439
     - 78,484
     - 79,491
   * - Flops
     - 12,210
     - 12,210
     - 12,234
   * - Cell area
     - 10,754.4 um2
     - 10,864.5 um2
     - 10,959.5 um2
   * - RVT, LVT, SLVT
     - 85.4, 8.1, 6.4 %
     - 86.1, 9.9, 4.0 %
     - 81.1, 10.9, 8.0 %
   * - Slew and load violations
     - 0
     - 0
     - 0

The gap of release 1.0's netlist (-79.9 ps at SS, runs/grade_gap.rst) was
closed by the first of the plan's means. Synthesized at 1.111 ns, the grant
scheduler's entry updates come out shorter, and the worst paths of the final
database are the ready inputs of the grant and acknowledgment links into their
skid buffers, not the scheduler's inner paths. The reset pins' bound, the
worst path of both release 1.0 databases, now has over 120 ps, since no hold
buffer stands on it. Neither the useful skew held in reserve nor any RTL
change was needed. The SLVT share stays far under the 32 % allowed.

grade_try1's better slack than grade_try0's comes with its spare cells, which
change the placement everywhere, not from anything that the spares do on a
path. It is one sample of the placement's spread, not a gain to count on.

The worst setup paths of the final database at SS, from the flow's own
extraction (``build/flow_900/final/paths_func_ss_setup.txt``):

.. code-block:: text

   slack  group       stages cell_ps  start -> end; cells by family (flavours)
    59.1  core_clk         8   266.8  gnt_ready -> u_grant_sched.u_output.skid_count_q[1]; BUF 3 AND2 2 FA 1 INV 1 AO32 1 (R 3 SL 5)
    67.8  core_clk         7   259.7  gnt_ready -> u_grant_sched.u_output.skid_first_q[7]; BUF 3 AND2 1 OR3 1 INV 1 AO332 1 (L 1 R 2 SL 4)
    67.9  core_clk         4   105.1  ack_ready -> u_ack_builder.u_front_gate.u_icg; BUF 3 OR2 1 (R 2 SL 2)
   121.4  path delay       1    15.7  dp_rst_n -> u_dp_reset_sync.first; BUF 1 (SL 1)
   127.6  path delay       1    19.1  core_rst_n -> u_core_reset_sync.first; BUF 1 (SL 1)

Sign-off
--------

``so900_bench`` first ran sign-off's bench under signoff/rce_900.toml and
showed that it applied 1.25 ns, because the bench's period comes from the
design description. The grade now signs off with its own
(``build/flow_900/design.json``, written by ``make design GRADE=900``), and the
bench then ran at 1.111 ns: 15 of 15 items, 999 headers and 1,000 grants per
1,000 cycles, the single sender's 440 per 1,000 and its loop of 9.1 cycles, as
at 1.25 ns, since all of them count cycles.

``so900_full`` was the whole run on grade_try1's layout with ``--record``
(``--release`` refuses to record), which wrote the grade's rows of
runs/signoff.csv:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 281 s
   PASS  slack        36 of 36 items passed, 422 s
   PASS  ir           2 of 2 items passed, 938 s
   PASS  sdc          21 of 21 items passed, 4633 s
   figures: ... power_mw=62.277 period_ns=1.111 setup_slack_ns=0.06014 hold_slack_ns=0.015285 ...
   SIGNOFF PASS rce_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's setup slack (+60.1 ps) is within 1 ps of the flow's last figure, and
its hold (+15.3 ps at FF) within 0.5 ps. The frozen check held the grade's
ports, pin shapes, pin order and outline to release 1.0's final DEF. The
equivalence and structure checks passed with the spare cells in, without any
entry for them.

The drop came out at 0.988 % on VDD and 1.872 % on VSS, against the plan's
estimate of about 1.06 % and 1.41 %. The VSS figure rose more than the power
(62.3 mW against 56.5 mW, 10 %), because its worst point, a cell at (12.9,
61.0) um, lies at the east end of the west strip, where the VSS rails hang
from one strap column and the current drawn rose by 64 % (the cause is in
runs/vss_drop.rst, written after this run). It is within
the 2.5 % per rail on the unchanged bump plan. The constraint audit took 77
minutes, against 39 for release 1.0's database, while other runs shared the
machine.

Not run on the grade: ATPG and at-speed test, and a DRC with a real SRAM
layout, as for release 1.0.
