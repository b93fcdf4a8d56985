Release run of all four databases at one commit
===============================================

``make signoff`` at 0be12e1 (run ``release_9``), from 07:02:29 UTC on 26
December, in a fresh clone of the repository whose ``build/`` was linked to
the folder that held the databases of ``release_6`` (runs/release_6.rst) and
the grade's clock-sink ECO database of ``clock_eco_1`` (runs/release_8.rst).
Memory in use was sampled once a minute with ``free``.

What was built
--------------

The stages' stamps follow the content of their inputs. release_6 built
release 1.0, the kit-update ECO, the grade's flow and the grade with the
grant hold from an empty ``build/`` in a fresh clone of 40adcc0, each final
DEF, netlist and GDS byte for byte the work tree's; the clock-sink ECO was
built on the grade's routed database at 67f2e05. No input of any layout stage
changed between those commits and 0be12e1, so make found every database
and its views built; it wrote the views' constraint files again, read every
view back (``views: every view read back`` for each database) and went on to
sign-off: each part's ``built`` time is between 07:04:03 and 07:06:36. This
run therefore laid nothing out and wrote no netlist, parasitics, timing
model or abstract again; a run from an empty ``build/`` takes about 50
minutes more (release_6).

Sign-off
--------

Each part ran ``signoff run --release -j 4`` and then its own checks, in the
lanes of flow/signoff_lane.sh, the second start held 15 minutes after the
first. Times include the own checks.

.. list-table::
   :header-rows: 1

   * - Part
     - Lane
     - Sign-off
     - Result
   * - Release 1.0
     - 2
     - 07:04:03 to 09:01:03 (117 minutes)
     - **SIGNOFF PASS**, 29 checks, record 21 of 21; own checks 4 of 4
   * - 900 MHz grade
     - 1
     - 07:19:03 (the gate) to 09:23:58 (125 minutes)
     - **SIGNOFF PASS**, 30 checks, record 21 of 21; own checks 5 of 5
   * - Grade with the grant hold
     - 2
     - 09:01:03 to 10:45:37 (104 minutes)
     - **SIGNOFF PASS**, 30 checks, record 21 of 21; own checks 6 of 6, and the hold run fails on the grade's netlist as it should
   * - Kit-update ECO
     - 1
     - 09:23:58 to 10:53:41 (90 minutes)
     - **SIGNOFF PASS**, 30 checks, record 21 of 21; own checks 7 of 7

Release 1.0's verdict:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6985 s
   PASS  clocks       16 of 16 items passed, 6985 s
   PASS  constrained  19 of 19 items passed, 6985 s
   PASS  sdc          21 of 21 items passed, 6987 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_flush PASS 18 of 18 chains flush intact (build/checks/scan-flush.log)
   xprop PASS no unknown control output (runs: rtl synthesized layout) (build/checks/xprop.log)
   vt_share PASS SLVT 4528 of 76678 cells, 5.9% (limit 32%) (build/checks/vt-share.log)
   full_scan PASS 12466 scan flops, 0 without scan, 336 clock gates, 0 faults (build/checks/full-scan.log)
   4 passed, 0 failed

with setup +8.7 ps at SS (``dp_rst_n`` into its synchronizer), hold +11.5 ps,
56.4 mW on the workload at TT, drop 1.024 % on VDD and 1.316 % on VSS, and
the worst clock pin 33.5 ps at TT, as in release_8.

The grade's, on the clock-sink ECO's database:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 7452 s
   PASS  constrained  19 of 19 items passed, 7453 s
   PASS  clocks       16 of 16 items passed, 7453 s
   PASS  sdc          21 of 21 items passed, 7454 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rce_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_flush PASS 18 of 18 chains flush intact (build/checks/900/scan-flush.log)
   xprop PASS no unknown control output (runs: rtl synthesized layout) (build/checks/900/xprop.log)
   vt_share PASS SLVT 13151 of 80223 cells, 16.4% (limit 32%) (build/checks/900/vt-share.log)
   full_scan PASS 12490 scan flops, 0 without scan, 336 clock gates, 0 faults (build/checks/900/full-scan.log)
   eco_banned PASS no banned instance among 426847 components of the grade database and 85439 instances of its netlist (87 banned masters, 2364 banned instances in the release database) (build/checks/900/eco-banned.log)
   5 passed, 0 failed

with the worst clock pin 48.0 ps at TT against 60, setup +19.5 ps
(``gnt_ready`` into its skid buffer), hold +10.1 ps, 63.4 mW, drop 1.011 %
on VDD and 1.647 % on VSS, and ports, pins, pin order and outline frozen to
release 1.0, the figures of so_grade_release.

The kit-update ECO's:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5312 s
   PASS  clocks       16 of 16 items passed, 5313 s
   PASS  constrained  19 of 19 items passed, 5313 s
   PASS  sdc          21 of 21 items passed, 5314 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_flush PASS 18 of 18 chains flush intact (build/checks/eco/scan-flush.log)
   xprop PASS no unknown control output (runs: rtl synthesized layout) (build/checks/eco/xprop.log)
   vt_share PASS SLVT 4973 of 79524 cells, 6.3% (limit 32%) (build/checks/eco/vt-share.log)
   full_scan PASS 12466 scan flops, 0 without scan, 336 clock gates, 0 faults (build/checks/eco/full-scan.log)
   eco_banned PASS no banned instance among 432517 components of the ECO database and 84740 instances of its netlist (87 banned masters, 2364 banned instances in the release database) (build/checks/eco/eco-banned.log)
   eco_changes PASS 5215 of 76678 standard cells changed, 6.80% (limit 15%): 2846 added, 0 removed, 2369 remastered, 0 moved (build/checks/eco/eco-changes.log)
   eco_frozen PASS 16 macros, 2107 rows, 1521 pins and 292802 supply wires and vias (VDD, VSS) unchanged (build/checks/eco/eco-frozen.log)
   7 passed, 0 failed

with setup +0.2 ps at SS (``dp_rst_n`` into its synchronizer), hold +10.8 ps
at FF, 57.0 mW, drop 1.060 % on VDD and 1.362 % on VSS, the worst clock pin
35.2 ps at TT, and ports, pins, pin order, outline, clock tree, placement
and the M8, M9, V7 and V8 layers frozen to release 1.0, as in release_8.

The grade with the grant hold's:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6216 s
   PASS  clocks       16 of 16 items passed, 6216 s
   PASS  constrained  19 of 19 items passed, 6216 s
   PASS  sdc          21 of 21 items passed, 6218 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rce_900_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan_flush PASS 18 of 18 chains flush intact (build/checks/900_hold/scan-flush.log)
   xprop PASS no unknown control output (runs: rtl synthesized layout) (build/checks/900_hold/xprop.log)
   vt_share PASS SLVT 13450 of 82264 cells, 16.3% (limit 32%) (build/checks/900_hold/vt-share.log)
   full_scan PASS 12492 scan flops, 0 without scan, 336 clock gates, 0 faults (build/checks/900_hold/full-scan.log)
   eco_banned PASS no banned instance among 419605 components of the grade_hold database and 87480 instances of its netlist (87 banned masters, 2364 banned instances in the release database) (build/checks/900_hold/eco-banned.log)
   grant_hold PASS 1 hold runs on build/flow_900_hold/final/rce.v (build/checks/900_hold/grant-hold.log)
   6 passed, 0 failed

with setup +31.6 ps at SS (one entry's room into another's through the
pick), hold +15.1 ps at FF, 64.1 mW, drop 1.010 % on VDD and 1.385 % on VSS,
the worst slew 318.4 ps of 320 and the worst load 31.2 fF of its pin's 46.1,
as in release_8. Its own checks then ran the hold's bench on the grade's
netlist, which lacks the hold, and saw it fail
(``RESULT grant_hold FAIL 1 of 1 hold runs on build/flow_900/final/rce.v``).

``make signoff`` ended at 10:53:41 with exit status 0, 3 hours 51 minutes
after it started.

Memory
------

Memory in use stayed at or below 39.9 GB of 47, the highest at 09:27, in
the ECO's first minutes beside the hold's run, and above 36 GB only at
09:27, 09:31, 09:43 and 09:47; otherwise, with two runs side by side, it
was 15.6 to 36 GB. No other run shared the machine.

Not run
-------

A ``make signoff`` from an empty ``build/`` at this commit (release_6 did so
at 40adcc0 for every layout stage but the clock-sink ECO, added at 67f2e05),
ATPG, and DRC with a real SRAM layout.
