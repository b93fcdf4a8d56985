Release 1.2.1: one make signoff that signs off the grant hold's database
========================================================================

``make signoff RELEASE_RUN=release_4`` ran in a fresh clone of 5847422 with
an empty ``build/`` (a link to an empty folder under /var/cache; run
``release_4``, 23:09:38 on 24 December to 02:50:07 UTC, 220.5 minutes, exit
0), with nothing else running on the machine. It made the kit update's files
and built all four databases with ``make -j2 signoff-builds`` in 38 minutes.
It then compared each database's sign-off inputs with the record of its last
passing release run (runs/release_inputs, run ``release_3`` at 4dd6158) and
signed off with ``--release`` only the one that differed:

.. code-block:: text

   grade_900_me1: sign-off inputs differ, signed off
   FAIL changed build/grant_hold/tb/rce_tb.sv
   FAIL changed flow/me1.mk
   grade_900: RESULT release_match PASS rce_900: 48 inputs against run release_3 at 4dd6158, sign-off 1.6d
   release_1.0_eco: RESULT release_match PASS rce_eco: 48 inputs against run release_3 at 4dd6158, sign-off 1.6d
   release_1.0: RESULT release_match PASS rce: 44 inputs against run release_3 at 4dd6158, sign-off 1.6d

   == grade_900_me1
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
   recorded 49 inputs of rce_900_me1 from run release_4 in build/release_inputs/rce_900_me1.json

The grant hold's bench changed (``hold_owed_idle`` rewritten, ``owed_stall``
added, both in the ``hold`` run) and so did flow/me1.mk, which names the
hold's runs for its own check. Sign-off's bench ran the hold run with both new
tests in it, as one of its twelve runs, and the own check ran it on the routed
netlist. On the grade's netlist at 1.1, which lacks the hold, it failed as its
test expects. The other three databases were rebuilt and matched: every file
that sign-off read for them in ``release_3``, each file of their own checks
and the command's version are the same, so their ``release_3`` verdicts stand.
The new record of the grant hold's database is runs/release_inputs/rce_900_me1.json.

Every database came out byte for byte as in release 1.2 (MD5, first eight
digits):

.. list-table::
   :header-rows: 1

   * - Database
     - DEF
     - Netlist
     - GDS
   * - Release 1.0
     - 0bd20e16
     - 479f04c3
     - 729675b6
   * - Kit-update ECO
     - b825f41b
     - 11dba782
     - ff0297e0
   * - 900 MHz grade at 1.1
     - 6293f74a
     - defbc413
     - fbcfa600
   * - Grade with the grant hold
     - 21c57c5e
     - 59bfeabd
     - 9b7f1bc6

The changed RTL's synthesis for the equivalence check gave 1a304a8f, as in
release_3. The ECO flows, whose final steps now stand once in
flow/eco_util.tcl and flow/eco.mk, rebuilt both ECO databases with these
checksums.

Figures of the grant hold's database in this run equal release_3's: setup
+60.8 ps at SS (``setup_slack_func_SS_ns`` 0.060771), hold +15.3 ps at FF,
power 62.3 mW, drop 1.872 % (VSS, the worse rail), 999 headers and 1,000
grants per 1,000 cycles on the workload, lines 99.7 % and branches 99.7 %
covered, 93.3 % of mutants killed. The bench's twelve runs took 8.4 s of
simulation (``rtl_simulation_s``), against 10.1 s in release_3.

Time
----

.. list-table:: Run release_4 (UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - Kit files and both builds
     - 23:09:38
     - 23:47:44
     - 38
   * - Four comparisons with the records
     - 23:47:44
     - 23:49:36
     - 2
   * - Sign-off of the grant hold's database
     - 23:49:38
     - 02:48:14
     - 178.6
   * - Own checks, the hold check's test, the record
     - 02:48:14
     - 02:50:07
     - 2

The constraint audits were queued 18 minutes into the sign-off and ended at
10712 s, against 10696 s in release_3, where they ran beside the kit-update
ECO's run. Every other check had ended 59 minutes in, so the audits ran alone
for two hours. The machine's memory in use peaked at 24.2 GB (00:32, sampled
once a minute with ``free``), and the kernel's CPU and memory stall counters
grew by 13.6 s and 0.1 s over the run. Per-check times are in
runs/signoff_times.rst.

The run did not end within about three hours. One database's sign-off now
takes three hours on this machine, whatever runs beside it, so no arrangement
of make signoff brings a release run with any sign-off in it under about 3.6
hours (38 minutes of builds, 179 of sign-off).

Not run: the other three databases' sign-off (matched, above), ``make
signoff-all``, ATPG and at-speed test, DRC with a real SRAM layout, and the
views comparison on this run's views (runs/views_me1.rst compared the work
tree's, built from the same databases).
