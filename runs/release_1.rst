Release sign-off of both databases
==================================

Run ``release_1``: ``make signoff`` in a fresh clone of commit e3a5122 with an
empty ``build/`` (a link to an empty folder under /var/cache). For its last
half hour the two runs of ``release_1b`` below shared the machine. It built the release
database (``make final``), its views, the kit update and its damage, the ECO
database and its views, then ran ``signoff run --release -j 8`` on each with
the own checks on each netlist. It took about 1 hour 36 minutes: 15 minutes
to both databases and their views, 39 for the release sign-off and 40 for the
ECO's.

.. code-block:: text

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_flush PASS 18 of 18 chains flush intact
   xprop PASS no unknown control output (runs: rtl synthesized layout)
   vt_share PASS SLVT 4976 of 72239 cells, 6.9% (limit 32%)
   full_scan PASS 12210 scan flops, 0 without scan, 336 clock gates, 0 faults
   4 passed, 0 failed
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_flush PASS 18 of 18 chains flush intact
   xprop PASS no unknown control output (runs: rtl synthesized layout)
   vt_share PASS SLVT 5486 of 74845 cells, 7.3% (limit 32%)
   full_scan PASS 12210 scan flops, 0 without scan, 336 clock gates, 0 faults
   eco_banned PASS no banned instance among 440932 components of the ECO
     database and 80061 instances of its netlist (87 banned masters, 2233
     banned instances in the release database)
   eco_changes PASS 4844 of 72239 standard cells changed, 6.71% (limit 15%):
     2606 added, 0 removed, 2238 remastered, 0 moved
   eco_frozen PASS 16 macros, 2107 rows, 1521 pins and 292802 supply wires
     and vias (VDD, VSS) unchanged
   7 passed, 0 failed

Lock, record and every layout, timing and deck check passed on both. The
ECO's frozen check found no change of ports, pins, pin order, outline, clock
tree, the places of the release's cells, or M8, M9, V7 and V8. Its corners
took the kit update's extraction rules.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - ECO, raised RC
   * - Setup, worst
     - +20.4 ps
     - +9.8 ps
   * - Hold, worst
     - +14.8 ps
     - +14.9 ps
   * - Slew, worst of 320 ps (SS)
     - 303.2 ps, ``_052611_/A``
     - 296.5 ps, ``rebuffer14108/A``
   * - Load, worst of 23.0 fF (FF)
     - 8.9 fF
     - 9.0 fF
   * - Drop, VDD and VSS
     - 0.926 % and 1.236 %
     - 0.979 % and 1.270 %
   * - Power on the workload, TT
     - 54.3 mW
     - 54.8 mW
   * - Standard cells, cell area
     - 72,239, 10,603 um2
     - 74,845, 10,782 um2
   * - Wire length
     - 838,185 um
     - 840,977 um
   * - Lines and branches covered; mutants killed
     - 99.72 %, 99.68 %; 28 of 30, 18 of 20
     - the same RTL and bench
   * - DRC, router violations
     - 0, 0
     - 0, 0

Worst paths of each clock, from sign-off's ``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt`` (the path group ``path delay`` holds the two reset pins'
maximum delays). Shift-mode setup has over 6.4 ns everywhere.

.. code-block:: text

   release database
   func SS setup core_clk     79.4 ps  u_grant_sched.quantum_q[1] -> u_grant_sched.u_output.skid_first_q[14]
   func SS setup dp_clk      151.6 ps  u_passthru.first_data[9] -> scan_out[16]
   func SS setup path delay   20.4 ps  dp_rst_n -> u_dp_reset_sync.first
   func SS hold  core_clk     48.9 ps  u_sender_state.c2_op[11] -> u_sender_state.c2_op[12]
   func SS hold  dp_clk       50.2 ps  u_passthru.out_side[40] -> u_passthru.out_side[43]
   func FF hold  core_clk     14.8 ps  u_ack_builder.back[54] -> u_ack_builder.back[55]
   func FF hold  dp_clk       15.0 ps  u_passthru.out_data[114] -> u_passthru.out_data[117]
   shift FF hold core_clk     14.8 ps  u_ack_builder.back[54] -> u_ack_builder.back[55]
   shift FF hold dp_clk       15.0 ps  u_passthru.out_data[114] -> u_passthru.out_data[117]

   ECO database, raised RC
   func SS setup core_clk     61.0 ps  u_grant_sched.read_word_q[60] -> u_grant_sched.g_entry[6].u_entry.room_q[4]
   func SS setup dp_clk      134.8 ps  u_passthru.first_data[365] -> u_passthru.out_data[365]
   func SS setup path delay    9.8 ps  dp_rst_n -> u_dp_reset_sync.first
   func SS hold  core_clk     48.7 ps  u_grant_sched.pick_above_q[23] -> u_grant_sched.g_entry[10].u_entry.room_q[1]
   func SS hold  dp_clk       50.8 ps  u_passthru.out_side[40] -> u_passthru.out_side[43]
   func FF hold  core_clk     14.9 ps  u_ack_builder.back[54] -> u_ack_builder.back[55]
   func FF hold  dp_clk       15.1 ps  u_passthru.out_data[114] -> u_passthru.out_data[117]
   shift FF hold core_clk     14.9 ps  u_ack_builder.back[54] -> u_ack_builder.back[55]
   shift FF hold dp_clk       14.9 ps  dp_rst_n -> u_dp_reset_sync.first

The ``dp_rst_n`` path is a maximum delay of one ``dp_clk`` period from the pin
to the synchronizer, run through four hold buffers that the 0 ps hold budget
at the pin needs. The raised capacitance took 10.6 ps of it.

Rebuilding the same database
----------------------------

``make final`` ran in three fresh clones at one commit, 23db9bc twice and
e3a5122 once (the commits between change no layout input), at the pinned
eight threads, and gave identical files each time. They are also the files
that ``signoff_3`` signed off, built at 4fab2de in an earlier session:

.. code-block:: text

   0bd20e167dcb5e5eaf25a00a88f5ac2b  build/flow/final/rce.def
   479f04c31cd3ea7a0f781d32f3bb46c9  build/flow/final/rce.v
   ad3878157170b46ccec3fe7ffc637f9c  build/flow/final/rce.odb
   729675b6145478e66b037ff4e553a7bc  build/flow/final/rce.gds   (e3a5122; written without dates since ae5cc2e)
   b825f41b6f5783a7958376a9baac048d  build/flow/eco/final/rce.def
   11dba78290b2d7c1d0e9ddcb22d948b9  build/flow/eco/final/rce.v

The first two GDS files differed only in the library's dates, which the GDS
writer no longer records. The ECO DEF and netlist equal those of the trial in
runs/eco.rst, round 4.

Views
-----

``make views`` and ``make eco-views`` wrote and read back every view of both
databases: the LEF (1,521 pins, 237.33 by 158.22 um), three SPEF files (35
drivers without wires, none with a load), six Liberty models (2,912 arc sets
in func, 2,914 in shift), the netlist, GDS, both SDCs and the pin order.

After the run: release_1b
-------------------------

The commits from e3a5122 to release 1.0 add the bench's closing credit-edge
check, the demand-saturation case and the gated-clock harness, and take power
over the workload's measured window, since the workload run now drains at its
end. They change no RTL, constraint or layout script. On the databases of
``release_1``, ``signoff run --only bench,coverage,mutants,gatesim,power,ir
--record -j 4`` at commit e5d1572 gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Release
     - ECO
   * - bench, coverage, mutants, gatesim
     - pass (15, 3, 2 and 22 items)
     - pass
   * - Power over the 2,500 ns window
     - 56.5 mW
     - 57.1 mW
   * - Drop, VDD and VSS
     - 0.934 % and 1.241 %
     - 0.988 % and 1.276 %

The record now holds these power figures. The whole of ``make signoff`` was
not run again at release 1.0.

Not run: ATPG, a drop with package resistance, DRC with the SRAM's own
layout, which the kit lacks.
