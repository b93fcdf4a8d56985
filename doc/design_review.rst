Design review
=============

The plan of the receive reliability engine was reviewed by reading. Concrete
cases were worked through it step by step and its budgets were recomputed, and
only faults that could be shown with a failing case were kept. The plan was
changed for each of them. The first ten rows come from the review of the first
plan, and the next five from a second review of the revised plan. The last four
are faults that the pipeline model found in the scheduler port as first
specified, and the plan was changed for them in the same way. Each row names
what covers it, which is a run of the testbench by its ``+test`` name (the two
random mixes run with ``+seed=1`` and ``+seed=2``), a Murphi model, or a flow
run by its record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A sender at line rate keeps its retirement write-back waiting, and a
       request-to-send meanwhile adds demand to the still-matched entry. The
       write-back then frees the entry, and the demand is in no entry, word or
       pending bit.
     - high
     - Retirement is decided from the entry's demand when the write-back is
       made, and nonzero demand cancels it. A waiting scheduler op holds that
       sender's headers at C1.
     - pipeline model; bench run ``hazards`` (request-to-send during
       retirement, and the model's trace of two requests on consecutive
       cycles)
   * - A header's full-word write, with a resident sender's stale credit edge,
       waits in the write buffer while the scheduler's write-back puts the new
       credit edge straight into the macro. The buffer then drains the old
       word over it.
     - high
     - One ordered write buffer per macro serves both streams, every read
       checks it youngest entry first, and an op is in flight until its write
       is in the buffer.
     - pipeline model; bench run ``hazards`` (scheduler and header ops on one
       bank) and the ``random`` runs
   * - Demand is added into a 12-bit field, so requests of 3,000 and 2,000
       records wrap to 904, a duplicated request counts twice, and a lost
       final grant is never recovered.
     - high
     - A request carries an absolute request edge, demand becomes the larger
       of D and E - G saturated at 4,095, and a request that adds nothing is
       answered with a zero-size grant.
     - message model; bench runs ``window`` (request-to-send example, lost
       grant) and ``hazards`` (duplicated and reordered requests). No run
       drives a request past the saturation at 4,095 yet.
   * - A configuration write restarts a resident sender, but its entry keeps a
       credit edge of 1,000 against a base of 0 and is never eligible again. A
       read returns the stale SRAM credit edge.
     - high
     - A configuration access to a resident sender's state word first evicts
       the entry, then works on the word, and sets the pending bit if demand
       remains.
     - pipeline model; bench run ``config`` (reads of a resident sender, write
       to a resident sender)
   * - A request from a sender that is not resident takes a freed entry ahead
       of pending senders without bound, and a pending sender's own request
       takes an entry while its pending bit stays set, so it is admitted twice.
     - medium
     - C4 allocates only while the pending set is empty and no admission is
       under way, and sets the pending bit otherwise. Every allocation clears
       the pending bit.
     - pipeline model; bench run ``overflow`` (admission order with every
       entry taken)
   * - ``hdr_ready`` falls one edge after the synchronized reset, so a transfer
       completes while the logic is in reset, and the dp sideband clears from
       the third or fourth edge, not the second.
     - medium
     - Ready and valid outputs are gated by the synchronized reset at the
       port, the reset forces clock-gate enables on, and *Interface of the
       receive reliability engine* gives each reset's latency in edges.
     - bench runs ``resets`` and ``passthru`` (pass-through resets at every
       phase of ``dp_clk``)
   * - One sender at 16 records per header with an 8-cycle credit loop has
       exactly 64 records in flight, and one more cycle of loop drops it to
       0.44 headers per cycle.
     - medium
     - None in the pipeline, which still forwards at a distance of two,
       because the window bounds the sender. The bound 64 / (n x L) is
       specified and the test runs within it.
     - bench run ``single`` (440 headers per 1,000 cycles over a loop of 9.1
       cycles, at its bound)
   * - The macro band draws about 2 W/mm2, and with one feed point per bump at
       50 um the static drop reaches 3.2 to 3.5% against 2.5%.
     - medium
     - Straps and feed points are sized from the band's current, the feed
       points lie along the straps under each bump pad, SRAM power comes from
       Liberty only, and the drop is run before the grid is frozen.
     - flow run in runs/grid_ir.rst (1.84% on VDD and 1.96% on VSS, estimate).
       Sign-off's drop has not been run yet.
   * - Rail via stacks off the M6 grid close about half of the M6 tracks at
       each strap column and macro supply stacks another quarter, leaving
       about 520 straight tracks for 576 pass-through wires.
     - medium
     - The macro rows are placed so that their supply stripes fall on M6
       tracks, with a cell-free corridor of about 10 um (10.032 um as built)
       between them. The bus tracks are reserved and the bus is routed first.
     - flow runs in runs/placement.rst (742 free tracks),
       runs/passthru_route.rst (no overflow) and runs/routing.rst (79.8% of
       the long wire on M6)
   * - The size table left out the hold buffers at 1,184 SRAM inputs, the
       drivers of 576 long pass-through wires and the 2,048-flop pending set
       with its picker.
     - low
     - They are counted now, and ``ACTIVE_DEPTH`` is set from the synthesized
       cell count.
     - flow run in runs/first_synthesis.rst (51,754 cells at 32 entries)
   * - After a core reset alone, senders still in flight carry large sequence
       numbers, so the engine acknowledges records it never tracked and
       grants false credit.
     - high
     - A core reset clears ``CTRL.ENABLE``, and data and request-to-send
       descriptors are dropped and counted until configuration sets it.
     - message model; bench run ``resets`` (senders with large sequence
       numbers)
   * - Busy senders that keep raising their request edges stay eligible and
       hold every entry, so pending senders starve.
     - medium
     - An entry is evicted after ``RESIDENCY_LIMIT`` cycles while senders are
       pending, eligible or not.
     - bench run ``overflow`` (rotation after ``RESIDENCY_LIMIT``)
   * - An entry is granted after its eviction write-back has captured the
       credit edge, so the word written back misses that grant and the credit
       is granted again later.
     - high
     - The entry is ineligible from the cycle in which its write-back starts.
     - pipeline model; bench runs ``hazards`` and ``overflow`` (eviction after
       ``IDLE_LIMIT``)
   * - The demand of a request-to-send for a resident sender is computed from
       the stale credit edge in the SRAM word.
     - high
     - The request edge is broadcast, and the entry computes the demand from
       its own credit edge, including a pick in that cycle.
     - pipeline model; bench runs ``hazards`` (the model's traces of repeated
       requests) and ``window`` (request-to-send example)
   * - A scheduler op waits on a bank that header traffic keeps busy, with no
       bound on the wait.
     - medium
     - After 8 cycles of waiting the pipeline holds every header of that bank
       at C1 until the op is accepted.
     - pipeline model; bench run ``hazards`` (admission into a busy bank, and
       an admission under data in every cycle)
   * - A request-to-send for A is followed one cycle later by a write of A's
       state word. ``evict_done`` is given at C1 because A is not yet
       resident, the request then allocates A's entry at its C4, and the write
       reaches C4 with A resident, so the entry keeps the old credit edge and
       demand.
     - high
     - A configuration access must not meet an entry allocated behind its
       eviction. The model holds the access at C1 while an older op of the
       same sender is between C2 and C4. The RTL instead turns such an op's
       allocation into a pending bit while ``evict_req`` is raised and for two
       cycles after ``evict_done``.
     - pipeline model (the hold at C1); bench runs ``hazards`` (the model's
       trace) and ``config`` (reads and writes of a resident sender)
   * - Data for A is followed by a write giving B demand and by data for A
       two and five cycles later. B's admission read is accepted while the
       bank's buffer is full and takes a C5 write, the read stops the drain,
       and the buffer overflows.
     - high
     - An admission read, like a header read at C1, is accepted only when the
       buffer can take that cycle's C5 write without draining.
     - pipeline model; bench run ``hazards`` (the model's trace, and a request
       with a full write buffer)
   * - A write giving A demand is followed six cycles later by a write of A's
       word with no demand. ``hold_sender`` does not hold the second write
       during A's admission, so it reads the old word and meets the new entry
       at C4.
     - high
     - ``hold_sender`` holds a configuration access to the addressed sender's
       state word like any op of that sender.
     - pipeline model; bench run ``hazards`` (the model's trace at distances
       of 1 to 12 cycles, also behind another admission)
   * - A request-to-send for A to G + 1 is followed one cycle later by data
       for A. With ``sop_wdata`` held from the rise of ``sop_valid``, the
       retirement write-back carries the base from before the data's C4, so
       the base moves back. With two requests instead, the added demand is
       lost with the entry.
     - high
     - The write-back carries the entry's word as it is in the accept cycle,
       the retirement is decided there and cancelled if demand came back, and
       the entry is not picked from the rise of ``sop_valid``.
     - pipeline model; bench run ``hazards`` (the model's two traces)

Review of the landed work
-------------------------

A later reading of the signed-off block, its records and its bench found the
faults below. Each row names the change and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The ECO must keep the grid, and sign-off read 2.41 % drop on VSS
       against 2.5 %. The two nets' 50 um bump arrays, each centred on the
       die and one shifted by half a pitch, gave VDD 20 bumps and VSS 12, none
       within 43 um of the west and east edges, where the pass-through stages
       switch.
     - high
     - One 25 um lattice of sites centred on the die with an even count of
       columns and rows, the nets on alternate sites, 15 bumps each. The grid
       is unchanged.
     - runs/bump_plan.rst (sign-off ir 0.926 % and 1.236 %); the ECO's
       sign-off ir
   * - The signed-off run combined the layout of one commit, the GDS of
       another and the configuration of a third, and ``make signoff`` had not
       run from a clean checkout.
     - medium
     - ``make signoff`` builds both databases and runs both sign-offs and the
       own checks; it was run from a fresh clone at one commit, and two
       builds at one commit gave the same DEF, netlist and database. The GDS
       is now written without dates.
     - runs/release_1.rst
   * - DRC and LVS passed with the SRAM drawn as an outline, and the README
       did not say what the deck did not see.
     - medium
     - The README and the integration notes say so. All 174 M4.S.2 markers of
       ``signoff_2`` lay between an SRAM pin and that SRAM's own supply
       stripe, with the block's wire flush on the pin's edge; none lay
       against a block wire alone.
     - runs/drc_markers.rst
   * - The assertions of the grant scheduler and grant output fired at the
       first clock edge of a simulation from a random start, before the
       reset had reached the logic. The active entry, pending set and write
       buffer had the same fault.
     - low
     - Every assertion of the RTL waits for its module's synchronized reset
       to have been seen once and released. The synthesized netlist is
       byte-identical, and the equivalence checker proves old and new equal
       both ways.
     - bench runs from eight random starts; the faults in
       tests/cases/assert_bad
   * - Four mutants survived and were called unobservable, two of them on
       clock-gate enables: the tracker's C4 gate stuck on (95), and an active
       entry's residency gate on the inverted clock (10). Both are observable
       at the gated clock.
     - medium
     - A harness watches every gated clock through each bench run and fails
       a pulse outside the cycles in which the specification loads its
       registers, in an idle stretch, or while the clock is low. It reaches
       inside the design, so it runs in CI, not in sign-off's mutant runs,
       where both still survive. Survivors 23 (admission before write-backs,
       an order the specification leaves free) and 99 (a queue slot's reset
       value that is never read before it is written) stay, since no port can
       show them.
     - ``make check-gate-clocks`` (CI); tests/cases/gate_clock_bad
   * - Demand saturating at 4,095 was not exercised.
     - medium
     - The window run requests 5,000 records ahead of the credit edge, then
       repeats, and requests 4,096, 32,767 and 32,768 ahead after data frees
       the window, and checks a demand of 4,095 and one size-0 grant for each
       repeat.
     - bench run ``window``
   * - The bench caught an engine that grants less than it should only by
       liveness checks and bounded waits.
     - medium
     - At the end of every run each sender's credit edge must stand at its
       request edge, base plus 64 or the consumed edge plus 4 (L + 1),
       whichever binds. A mutant that drops the last grant fails 7 of the 11
       runs.
     - every bench run; tests/cases/grant_drop_bad (``make test-own-checks``)
   * - The README's picture showed only metal, so the floorplan could not be
       seen.
     - low
     - ``make doc-image`` draws the floorplan (macro band, units in colours,
       the two pass-through stages, the corridor) as the small picture and
       keeps the routed picture beside it.
     - doc/layout.png, doc/layout_routed.png

Review of release 1.0
---------------------

A reading of release 1.0 at d8bad51, before the 900 MHz grade, found the
faults below.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The README named release 1.0 as the commit whose message begins
       "Release 1.0", which two commits match, and two more commits changed
       the ECO script and the checks after it. The whole ``make signoff``
       behind the figures ran at an earlier commit, e3a5122.
     - medium
     - Every release is named by its commit hash, and its record names the
       ``make signoff`` run made at that hash. Release 1.0 is d8bad51. Its
       databases rebuild byte for byte at release 1.1 (same DEF and netlist
       checksums) and are signed off again in release 1.1's run.
     - README; runs/release_2.rst
   * - The plan's power grid section still described the superseded bump
       plan (each net on its own 50 um grid, 280 feed points for VDD and 192
       for VSS), while sign-off fed 15 bumps a net on the 25 um lattice.
     - medium
     - The section now describes the lattice and its 228 feed points a net,
       with release 1.0's sign-off drop, and says which plan it replaced.
     - doc/plan.rst, section Power grid
   * - The integration notes said the constraints give the reset pins no
       hold check, but the shift constraints timed them as data inputs with
       a 0 ps hold budget. Hold at FF in shift put four buffers between
       ``dp_rst_n`` and its synchronizer, which left the pin's functional
       bound +9.8 ps, the ECO database's worst path.
     - medium
     - The scan protocol is right (the tester holds both reset pins high in
       shift, and the first stages take scan data), so the constraint is
       the fault. The grade's shift constraints give the reset pins a bound
       of one period and no hold check. Release 1.0's databases keep the
       constraints that they were signed off with, so that make rebuilds
       them byte for byte, and the integration notes say which database has
       which.
     - constraints/shift_900.sdc; runs/grade_900.rst (reset paths); sign-off
       of rce_900 in release_2
   * - signoff/rce_eco.toml repeated signoff/rce.toml's scan, crossing and
       allow tables and all 456 feed points by hand, so a bump change had to
       be made twice, and a grade would make a third copy.
     - low
     - What the databases share is in signoff/rce_shared.toml, the feed
       points in signoff/rce_power.toml (written by ``make power-sources``
       from the drop stage), and the updated kit's corners in
       signoff/rce_kit_update.toml. Each configuration includes them and
       keeps only its files, frozen table and modes. Both old
       configurations merge to the same settings as before, compared key by
       key.
     - the three configurations in release_2
   * - Neither database has spare cells, so a fix after tape-out cannot be
       made in the metal layers alone.
     - medium
     - Stated in the integration notes' known limits for release 1.0's
       databases. The grade has twelve groups of spare gates and scan flops,
       spread by unit, inputs tied, the flops in the chains (the plan's
       section Spare cells gives the reason and the mix).
     - doc/plan.rst, doc/integration.rst; sign-off of rce_900 in release_2

Review of the grant hold
------------------------

The change request for ``CTRL.GRANT_HOLD`` was read before the specification
was written, and five cases were found and fixed in it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Size-0 grants come from their own queue, not from the pick. Holding
       them would fill that queue, which stops the intake, and with it the
       write that clears the bit.
     - high
     - The hold stops the pick only. Queued size-0 grants (a non-resident
       sender's repeated request, an eviction's owed grant) leave during a
       hold; a resident sender's owed size-0 grant goes through the pick and
       waits for the end of the hold or for the sender's write-back.
     - bench run ``hold_zero``
   * - A write can wait at C1 behind a blocked response, so a bound counted
       from the descriptor's acceptance can't be tested.
     - medium
     - The bounds count from edge w, at which the write is carried out; the
       interface page gives w = a + 2 without a wait.
     - bench run ``hold_blocked`` (``ack_ready`` low while the write waits)
   * - With every entry resident and senders pending, a pause of residency
       during the hold would stop admission.
     - high
     - Residency keeps counting, and a held entry stays eligible, so
       ``IDLE_LIMIT`` gives up no entry because of the hold.
     - bench runs ``hold_limits`` and ``hold_idle``
   * - A state-word write during the hold moves the sender out of its entry,
       so the order of grants after the hold can't be the one before it.
     - low
     - The order between senders stays free, as the interface page's Grants
       section says; per sender, credit edges still rise in order.
     - bench run ``hold_state_write``
   * - Sign-off's equivalence is exact to the cycle, so the number of
       registers on the hold's path can't be chosen at layout.
     - high
     - The plan fixes two registers (the intake's CTRL bit and a copy at the
       scheduler) before the RTL was written, and the metal change uses
       exactly two spare flops.
     - sign-off's equiv and rtl checks of rce_900_me1

Review of release 1.1
---------------------

A reading of release 1.1 at d33476c found the faults below, and the bench of
the grant hold found one more in the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ``make signoff`` ran each build with ``-j1`` to hide a missing rule:
       the pdn and place stages stamp ``floorplan/floorplan.txt``, which no
       rule names, so a parallel make could not find it.
     - low
     - The floorplan report and the placed DEF get empty rules on the stage
       that writes them, and the builds run their stages as make orders
       them.
     - Makefile; run ``release_3`` (``make -j2 signoff-builds`` in a fresh
       clone, all four databases built byte for byte as before)
   * - The path summary's skew column on port paths subtracted the budget's
       reference latency (``gnt_ready`` into ``skid_count_q[1]``: 70.7 ps,
       which means nothing).
     - low
     - Port paths print ``-``, as the file's header says. The grade-gap
       table was timed again with the rule (run ``grade_gap_2``) and came
       out the same, since none of its ten paths is a port path with
       latencies.
     - flow/path_summary.py; runs/grade_gap.rst
   * - The clock tree stage's fallback took a net beyond the 60 um reach of
       bank 7's state SRAM clock pin.
     - low
     - The fallback acted only in the grade's first build (``grade_try0``).
       In the grade as released, four nets lie within reach and the macro
       hangs on ``clknet_leaf_135_core_clk`` through 57.6 um of wire,
       arriving 3.9 ps before the register mean at SS, with none of the
       macros' worst slacks. The tap stands; a later rebuild should measure
       the reach from each net's nearest pin.
     - runs/sram_clock_900.rst; doc/plan.rst, Clock tree and routing
   * - VSS drops more than VDD in both databases (1.241 against 0.934 %, and
       1.872 against 0.988 % in the grade, estimate 1.41 %) on a bump plan
       said to feed both alike.
     - medium
     - The grid's third VSS strap in the west strip has no rail stacks, so
       VSS rails hang from one column over their last 4 um, and the nearest
       VSS bumps are 25 um east. The drop there follows the current drawn at
       that spot, which rose 64 % in the grade. The grid is frozen in every
       delivered database; the plan now estimates VSS as the larger of 1.2
       times VDD and that spot.
     - runs/vss_drop.rst (sign-off ``--only ir`` on both databases, stack
       and feed-site trials); doc/plan.rst, Power grid
   * - An entry that owes a size-0 grant counts as eligible in the RTL
       (``eligible = ... | owed_q``), while the interface page defined
       eligibility by a grant size above zero. Under a hold, such an entry
       is never given up as idle, so its size-0 grant waits for the clear
       and a pending sender waits with it.
     - medium
     - The specification is corrected, not the RTL. A size-0 grant that an
       entry owes goes through the pick like any grant, so the entry is
       served and counts as eligible, and the idle count now counts only
       cycles with neither a grant size above zero nor a size-0 grant owed.
       Nothing is lost by it: the owed grant leaves at the clear or at the
       write-back that ``RESIDENCY_LIMIT`` still forces, and this has been
       the RTL of every database since release 1.0. The bench test
       ``hold_owed_idle`` first expected the entry to be given up after
       ``IDLE_LIMIT`` and failed on the patched RTL at 4dd6158 (release
       1.2, outside sign-off's runs). It now tests the rule as written, at
       its bounds, and ``owed_stall`` tests the same case without a hold
       (``gnt_ready`` low past ``IDLE_LIMIT``); ``owed_stall`` also passes
       on the released RTL with the patched bench.
     - *Interface*, sections Grants, Admission and residency, Grant hold;
       bench run ``+test=hold`` of the grant hold's database (both tests),
       ``make test-bench-owed-idle``; runs/release_4.rst

Review of release 1.2
---------------------

A reading of release 1.2 at 1bbaa20 found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The records said that no worst path passes through a cell or net
       that the grant hold changed, and left the +0.7 ps on ``gnt_ready``
       into ``skid_count_q[1]`` untraced. The patch rewired
       ``_080074_`` (A2 from ``skid_room`` to ``~pick_enable``), whose
       output feeds that path's full adder ``_080108_``.
     - low
     - Read in both databases' setup reports of ``release_3``. The path
       runs through ``_080108_`` from CI to SN; ``_080074_`` drives its A
       input, a side input, and neither ``_080074_`` nor ``skid_room``
       (``_012042_``) lies on the path. Every cell delay on it is the same
       in both. The launch moved: the input delay counts from the register
       nearest the mean clock arrival, which was ``g_entry[21].room_q[3]``
       at 433.8 ps in the grade and is ``g_entry[29].demand_q[1]`` at
       433.1 ps after the patch, because the new wires changed the
       coupling on clock nets by up to 0.44 fF. The launch is 0.7 ps
       earlier, and the data path and required time each read 0.1 ps more,
       within the reports' rounding. The records are corrected.
     - runs/release_3.rst, Worst paths; runs/views_me1.rst
   * - flow/me1.tcl and flow/me1.mk repeated the kit-update ECO flow's
       final steps, so a fix to one could miss the other.
     - low
     - The shared steps stand once, in flow/eco_common.tcl and a make
       macro in flow/eco.mk, which both ECOs use.
     - Both ECO databases rebuilt byte for byte (runs/release_4.rst)
   * - The grant hold's views were read back but never compared with the
       grade's, while the integration notes said a chip takes the new
       database with no change.
     - medium
     - Compared by flow/views_diff.py. The abstract, the pin order and the
       SDCs are the grade's, but the timing models' values moved by up to
       +0.94 ps (``hdr_ready`` clock to output at SS), where the patch
       loads the reset synchronizer's buffered output. The integration
       notes now say that a chip reads the new Liberty files and times
       again.
     - ``make me1-views-diff GRADE=900`` (runs/views_me1.rst),
       ``make test-check-views-diff GRADE=900``
   * - The integration notes' section Release 1.2 did not state the idle
       rule of an entry that owes a size-0 grant.
     - low
     - The section states it and that it holds for every database.
     - *Integration notes*, section Release 1.2
   * - The patched copy's stamps lay in the build folder of the make call's
       grade, so ``make me1-source`` without ``GRADE`` after a build with
       ``GRADE=900`` applied the patch again, and a run reading
       ``build/grant_hold`` meanwhile could read half a copy.
     - low
     - The copy's stamps lie in one folder whatever the grade.
     - ``make me1-source`` then ``make GRADE=900 me1-source`` leaves
       ``build/grant_hold/applied`` untouched (runs/release_4.rst)
   * - ``make signoff`` took 5 h 16 min in ``release_3``, too long for a
       session with room for another database.
     - medium
     - Each database's sign-off inputs are recorded from its last passing
       release run, and ``make signoff`` signs off only those that differ;
       ``make signoff-all`` still signs off all four. The doubling was not
       caused by what ran beside: alone, the grant hold's audits took as
       long as in release_3 (about 160 minutes), so a release run with one
       sign-off takes about 3.7 hours and the three-hour aim is not met. Why
       the audits slowed since 23 December was not found.
     - ``make test-release-match``; runs/release_4.rst (220 minutes);
       runs/signoff_times.rst
   * - The audits' doubling since 23 December had no cause on record, and a
       changed database's sign-off still waited for every other build.
     - medium
     - Cause: the machine instance started on 24 December runs the same
       commits' CI 1.7 to 2.4 times as long as the earlier one did, in
       tools that the sign-off command does not run as well as in those it
       does, so the audits are slow because its cores are, and no setting
       of the run recovers that (huge pages did not). ``make signoff`` now
       builds, compares and signs off each database in a lane of its own,
       so a sign-off starts once its own database is built, at most two at
       a time. A release run with the grant hold's sign-off then took 173
       minutes on this instance, with a sign-off 33 minutes shorter than
       in release_4 for a reason not found; at release_4's speed it would
       have taken about 206.
     - CI of d8bad51 and d33476c run again (runs/signoff_times.rst, section
       Cause); run ``release_5`` (runs/release_5.rst)
   * - A state word with G 28,928 ahead of C was granted 100 records past
       C + 64, one with G 63 ahead of B and 32,705 behind C got no grant,
       and an entry whose room lay above 255 kept the excess for none of
       its residency, ineligible with demand left. The room's bound was
       chosen by the sign of a difference that wraps, and the room was
       capped at 255 in 8 bits.
     - high
     - The room is the least of 4(L + 1) - (G - C) and 64 - (G - B), each
       difference signed, in 16 bits with no cap, at admission and at each
       data refresh. Every database is laid out again.
     - bench run ``window``, step "credit edges far from base and
       consumed" (runs/grant_room.rst)
   * - ``make signoff`` declared a database signed off when its inputs
       matched the record of its last passing run, but the records held no
       file of the kit and no version of the synthesis, layout, simulation
       or equivalence tools, so a kit or tool update would have passed
       with no check run.
     - high
     - ``make signoff`` signs off every database it builds, and the records
       and their comparison are gone. The rows above that rest on the
       records describe the project before this change.
     - run ``release_6``
   * - Eight statements of the plan and the interface page were false of
       the design or left a reader unable to settle a case: the single
       sender's loop, the latency bound behind a full write buffer,
       responses behind held size-0 grants, shared size-0 grants, response
       bits 114:112, a short pass-through reset, when a quantum or limit
       change acts, and the clocks' relation.
     - low
     - Each sentence or table corrected where a reader looks for it. The
       design did not change.
     - no new test; the bench's ``single`` run measures the loop (440
       headers per 1,000 cycles)
   * - Two sign-offs started in the same minute (every build made) took
       43.8 GB of the 47 and the kernel killed one; at seven jobs, a run's
       six timing sessions beside the other lane's run took 42.7 GB.
     - medium
     - No sign-off starts within 15 minutes of another
       (flow/signoff_lane.sh), and each runs four jobs.
     - runs ``release_7`` and ``release_8`` (runs/release_8.rst)
   * - The grade's first full sign-off after the room change failed its
       clocks check: four clock pins above 60 ps at TT, the worst 203 ps,
       where the tree builder had hung registers on leaf buffers of their
       gated clock 38 to 45 um away.
     - high
     - A clock-sink ECO on the grade's routed database moves such sinks
       to a sibling leaf within 20 um, or onto a new leaf buffer on the
       same parent net; the grade's database is the ECO's. The tree
       builder's clustering itself is not changed, so a new layout can
       meet the same fault, and the ECO's report at TT shows it.
     - ``make test-check-clock-slew GRADE=900`` (fails on the database
       before the ECO); runs ``release_8``, ``clock_eco_1``,
       ``so_grade_release`` and ``release_9``
