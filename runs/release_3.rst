Release 1.2: one make signoff of four databases
===============================================

``make signoff`` ran in a fresh clone of 4dd6158 with an empty ``build/`` (a
link to an empty folder under /var/cache; run ``release_3``, 14:04 to 19:20
UTC, exit 0). It made the kit update's files, then built release 1.0
(final, views, the kit-update ECO and its views) beside the grade (final,
views, design description, the grant hold's patched copy, ``make me1`` and
its views) with ``make -j2 signoff-builds``, each build running its stages
as make orders them, without ``-j1``. The builds took 38 minutes. Sign-off
then ran in two lanes of two runs, each ``--release -j 7`` followed by the own
checks on its netlist: release 1.0 and then the grant hold's database in one
lane, the grade at 1.1 and then the kit-update ECO in the other.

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
   eco_banned PASS no banned instance among 440932 components of the ECO database and 80061 instances of its ...
   eco_changes PASS 4844 of 72239 standard cells changed, 6.71% (limit 15%): 2606 added, 0 removed, 2238 ...
   eco_frozen PASS 16 macros, 2107 rows, 1521 pins and 292802 supply wires and vias (VDD, VSS) unchanged
   7 passed, 0 failed
   SIGNOFF PASS rce_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_flush PASS 18 of 18 chains flush intact
   xprop PASS no unknown control output (runs: rtl synthesized layout)
   vt_share PASS SLVT 6372 of 74291 cells, 8.6% (limit 32%)
   full_scan PASS 12234 scan flops, 0 without scan, 336 clock gates, 0 faults
   eco_banned PASS no banned instance among 439019 components of the grade database and 79507 instances of ...
   5 passed, 0 failed
   SIGNOFF PASS rce_900_me1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_flush PASS 18 of 18 chains flush intact
   xprop PASS no unknown control output (runs: rtl synthesized layout)
   vt_share PASS SLVT 6372 of 74291 cells, 8.6% (limit 32%)
   full_scan PASS 12234 scan flops, 0 without scan, 336 clock gates, 0 faults
   eco_banned PASS no banned instance among 439019 components of the grade_me1 database and 79507 instances ...
   grant_hold PASS 1 hold runs on build/flow_900/me1/final/rce.v
   6 passed, 0 failed
   RESULT grant_hold FAIL 1 of 1 hold runs on build/flow_900/final/rce.v
   the grant-hold check failed the bad input on every planted fault

Every run passed, and every own check. The hold's bench run passed on the
new database's netlist and failed on the grade's netlist at 1.1, as the
check's test expects. The kit-update ECO's run began at 17:38, when the
grade's ended, and the constraint audits of the two grade databases took most
of the time: the grade's ended 168 minutes into its run, and those of the
grant hold's database ran from about 16:47.

Every database came out byte for byte as built in the work tree before the
run (MD5, first eight digits):

.. list-table::
   :header-rows: 1

   * - Database
     - DEF
     - Netlist
     - GDS
   * - Release 1.0
     - 0bd20e16
     - 479f04c3
     -
   * - Kit-update ECO
     - b825f41b
     - 11dba782
     -
   * - 900 MHz grade at 1.1
     - 6293f74a
     - defbc413
     - fbcfa600
   * - Grade with the grant hold
     - 21c57c5e
     - 59bfeabd
     - 9b7f1bc6

The grant hold's copy of the RTL synthesized at the grade's settings, which
equiv compares with the ECO's netlist, came out as ``1a304a8f``.

Figures
-------

From each run's ``report.json``; SLVT from the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Kit-update ECO
     - 900 MHz grade at 1.1
     - Grade with the grant hold
   * - Setup, worst at SS
     - +20.4 ps
     - +9.8 ps
     - +60.1 ps
     - +60.8 ps
   * - Hold, worst at FF
     - +14.8 ps
     - +14.9 ps
     - +15.3 ps
     - +15.3 ps
   * - Power on the workload, TT
     - 56.5 mW
     - 57.1 mW
     - 62.3 mW
     - 62.3 mW
   * - Static drop, VDD and VSS
     - 0.934 %, 1.241 %
     - 0.988 %, 1.276 %
     - 0.988 %, 1.872 %
     - 0.988 %, 1.872 %
   * - Skew at the port registers, SS
     - 28.2 ps
     - 31.0 ps
     - 41.4 ps
     - 41.4 ps
   * - Wire length
     - 838,185 um
     - 840,977 um
     - 799,283 um
     - 799,505 um
   * - Headers and grants per 1,000 cycles
     - 999, 1000
     - 999, 1000
     - 999, 1000
     - 999, 1000
   * - SLVT (own check)
     - 6.9%
     - 7.3%
     - 8.6%
     - 8.6%

Worst paths of the new database
-------------------------------

Worst setup and hold paths of each clock of the grant hold's database, from
sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of run
``release_3`` (the group ``path delay`` holds the reset pins' bounds; hold at
SS has over 49 ps everywhere). They are the grade's worst paths at 1.1, and
none passes through a cell or net that the patch changed. The worst setup
path, the grant link's ready input into its skid buffer, reads +60.8 ps
against +60.1 ps in the grade. It runs through the full adder ``_080108_``
from CI to SN, whose A input the rewired ``_080074_`` drives, but neither
``_080074_`` nor ``skid_room`` (``_012042_``) is on it, and every cell delay
along it is the same in both reports. The launch moved instead. The input
delay counts from the register nearest the mean clock arrival, which is
``g_entry[21].room_q[3]`` at 433.8 ps in the grade and
``g_entry[29].demand_q[1]`` at 433.1 ps in the new database, because the new
wires changed the coupling on some clock nets (runs/views_me1.rst). The
launch is therefore 0.7 ps earlier, while the data path and the required time
each read 0.1 ps more, within the reports' rounding. This
paragraph was corrected after the run; it first said that the cause was not
traced.

.. code-block:: text

   func  SS setup core_clk       60.8 ps  gnt_ready -> u_grant_sched.u_output.skid_count_q[1]
   func  SS setup dp_clk        157.8 ps  u_passthru.out_data[9] -> scan_out[17]
   func  SS setup path delay    121.6 ps  dp_rst_n -> u_dp_reset_sync.first
   func  FF hold  core_clk       15.3 ps  u_ack_builder.g_entry[3].stored[35] -> u_ack_builder.g_entry[3].stored[43]
   func  FF hold  dp_clk         15.7 ps  u_passthru.out_data[27] -> u_passthru.out_data[31]
   shift SS setup core_clk     6480.3 ps  hdr_valid -> u_intake.u_tail_gate.u_icg
   shift SS setup dp_clk       6707.7 ps  pt_in_data[12] -> u_passthru.first_data[12]
   shift SS setup path delay   6513.8 ps  core_rst_n -> u_core_reset_sync.first
   shift FF hold  core_clk       15.3 ps  u_ack_builder.g_entry[3].stored[35] -> u_ack_builder.g_entry[3].stored[43]
   shift FF hold  dp_clk         15.7 ps  u_passthru.out_data[27] -> u_passthru.out_data[31]

Layout
------

``doc/layout_routed_900_me1.png`` (``make me1-image GRADE=900``) draws the
grade's routed layout with the 22 nets that the patch touched in cyan over
it: the hold register in group 8 near the configuration decode, its copy in
group 1 beside the scheduler's pick, and the wires between them.

What was not run: ATPG and at-speed test, DRC with a real SRAM layout (the
kit has none), and CI inside this clone (CI ran separately at the commit that
records this run). The bench test ``hold_owed_idle``, which fails on the
patched RTL, is outside sign-off's bench runs and was not run here.
