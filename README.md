# rce: receive reliability engine

`rce` is the receive reliability engine of a 2x400 Gb/s HPC NIC, hardened as one
flat block on ASAP7 at 800 MHz, with a 900 MHz grade on the updated kit. It takes one 128-bit header descriptor per
cycle from the receive parser, tracks which records each of 2,048 senders has
delivered in eight 256x64 SRAM banks, keeps each sender's window, credit and
demand in eight more, answers every data packet with a selective
acknowledgment, and grants credit round-robin to senders with pending demand
from a 32-entry active set. The receive payload bus of port 0 (576 bits) also
crosses the block on its own 1 GHz clock, through two flop stages.

![Floorplan: the SRAM band along the south edge with the corridor through it, the units' cells in colours, the pass-through stages at the west and east edges](doc/layout.png)
![The 900 MHz grade's floorplan on the same die: the grant scheduler in two lobes north of the band](doc/layout_900.png)

Release 1.0's floorplan (left) and the 900 MHz grade's (right), drawn from
their final DEFs by `make doc-image` and `make doc-image GRADE=900`, which
also draw the routed layouts from the GDS
([release 1.0](doc/layout_routed.png), [grade](doc/layout_routed_900.png)).

## Status

Four databases are delivered or in delivery. The first three come from the
same RTL; the fourth from that RTL with the grant hold patched in:

| Database | What it is | Built by | Signed off by |
|---|---|---|---|
| Release 1.0 | the block at 800 MHz, `make final` | `build/flow/final/` | `signoff/rce.toml` |
| Kit-update ECO | release 1.0 re-closed by ECO after the late kit update, `make eco` | `build/flow/eco/final/` | `signoff/rce_eco.toml`, `[frozen]` to release 1.0 |
| 900 MHz grade | `core_clk` at 1.111 ns on the updated kit, same die, pins, pin order and bump plan, `make final GRADE=900` | `build/flow_900/final/` | `signoff/rce_900.toml`, `[frozen]` ports, pins, pin order and outline to release 1.0 |
| Grade with the grant hold | `CTRL.GRANT_HOLD` made in the metal layers of the grade at 1.1 with its spare cells, `make me1 GRADE=900` | `build/flow_900/me1/final/` | `signoff/rce_900_me1.toml`, `[frozen]` ports, pins, pin order, outline, clock tree, base layers and M8/M9/V7/V8 to the grade at 1.1 |

**Release 1.2.1 is commit 5847422.** It changes no database: the interface
page now says that an entry owing a size-0 grant counts as eligible, so
`IDLE_LIMIT` passes it over (the RTL of every database has always done so),
and the grant hold's bench tests that rule in its `hold` run. One `make
signoff` in a fresh clone of 5847422 with an empty `build/` (run `release_4`,
[runs/release_4.rst](runs/release_4.rst)) rebuilt all four databases byte for
byte, matched the sign-off inputs of release 1.0, its kit-update ECO and the
grade at 1.1 to their records of run `release_3` (`runs/release_inputs/`), and
signed off the grant hold's database, whose bench had changed: **SIGNOFF
PASS** with `--release`, 30 checks, and its own checks 6 of 6. The run took
220 minutes, not the three hours aimed at, because that one sign-off alone
took three hours.

After release 1.2.1, `make signoff` builds, compares and signs off each
database in a lane of its own, so that a sign-off starts as soon as its own
database is built (commit b8cd51f; no database and no sign-off input
changed). Run `release_5` ([runs/release_5.rst](runs/release_5.rst)), a
`make signoff` in a fresh clone of b8cd51f with the grant hold's database
signed off on request and the other three matched, took 173 minutes:
**SIGNOFF PASS** with `--release`, 30 checks, own checks 6 of 6, the same
checksums and figures as `release_4`. Its sign-off started 25 minutes in
instead of 40, and ran 33 minutes shorter on the same inputs, which fits the
instance's varying speed below but was not traced to it. The audits' doubling since 23 December is the speed of
the machine instance started on 24 December, which ran the same commits' CI
1.7 to 2.4 times as long as the earlier one, its speed varying by a third
from hour to hour
([runs/signoff_times.rst](runs/signoff_times.rst), section Cause).

**Release 1.2 is commit 4dd6158.** One `make signoff` in a fresh clone of
4dd6158 with an empty `build/` (run `release_3`,
[runs/release_3.rst](runs/release_3.rst)) gave **SIGNOFF PASS** with
`--release` for all four databases, each against the function that it was
released with, and the own checks passed on each netlist; on the grant hold's
netlist they include the hold's bench run, which fails on the grade's netlist
at 1.1 as it should. Release 1.2 adds the grant hold's database; the other
three are release 1.1's, rebuilt byte for byte with the same figures. The
hold's ECO and its earlier runs are in
[runs/grant_hold_me1.rst](runs/grant_hold_me1.rst).

**Release 1.1 is commit 10f4d31.** One `make signoff` in a fresh clone of
10f4d31 with an empty `build/` (run `release_2`,
[runs/release_2.rst](runs/release_2.rst)) gave **SIGNOFF PASS** with
`--release` for the first three databases, and the own checks passed on each
netlist. In this session all three rebuilt byte for byte from an empty
`build/` (DEF 0bd20e16, b825f41b and 6293f74a).

**Release 1.0 is commit d8bad51.** Its make signoff ran at e3a5122 (run
`release_1`, [runs/release_1.rst](runs/release_1.rst)); the commits between
change no RTL, constraint or layout input. Its databases are signed off again
in release 1.1's run with the constraints that they were signed off with.

`signoff/pending` is absent: no sign-off item is known to fail, and no bench
test fails. `rce`
is the only level and is flat, so its own timing is flat timing. The released
RTL is frozen at commit 94ec6bf; the only change since, bfb59da, qualifies the
assertions by reset. The grant hold is a patch on a copy
([eco/grant_hold.patch](eco/grant_hold.patch)), so make still builds the
first three databases from the released RTL.

## Targets and results

Every figure is from run `release_3` at 4dd6158 unless another run is named
(the first three databases' equal run `release_2`'s at 10f4d31, and the grant
hold's setup, hold, power and worst drop equal those of runs `release_4` at
5847422 and `release_5` at b8cd51f);
the runs are described in [runs/](runs/) and listed in `runs/runs.csv`.
Figures are sign-off's unless marked "flow" or "own check".

| Target | Specification | Release 1.0 | Kit-update ECO (raised RC) | 900 MHz grade (raised RC) | Grade with the grant hold (raised RC; layout as committed in aec4c53, patch's RTL as at 7f0fe2a, bench as at 0fcf06d) |
|---|---|---|---|---|---|
| Clock periods | core_clk 1.25 ns (grade 1.111 ns), dp_clk 1.00 ns, 30 ps uncertainty, 5% OCV | 1.25 ns | 1.25 ns | 1.111 ns | 1.111 ns |
| Setup, SS, both modes | met | +20.4 ps (dp_rst_n into its synchronizer); core_clk +79.4 ps, dp_clk +151.6 ps | +9.8 ps (dp_rst_n into its synchronizer); core_clk +61.0 ps, dp_clk +134.8 ps | +60.1 ps (gnt_ready into its skid buffer); dp_clk +157.8 ps, reset pins +121.6 ps | +60.8 ps (gnt_ready into its skid buffer) |
| Hold, SS and FF, both modes | met | +14.8 ps at FF | +14.9 ps at FF | +15.3 ps at FF | +15.3 ps at FF |
| Slew and load | Liberty limits | worst slew 303.2 ps of 320, load 8.9 fF of 23.0 | worst slew 296.5 ps of 320, load 9.0 fF of 23.0 | worst slew 265.9 ps of 320, load 9.2 fF of 23.0 | within the limits (electrical passed) |
| Static IR drop per rail | 2.5% | VDD 0.934%, VSS 1.241% | VDD 0.988%, VSS 1.276% | VDD 0.988%, VSS 1.872% | VDD 0.988%, VSS 1.872% |
| DRC and LVS | no error class beyond a stock block's | pass, SRAM drawn as an abstract (below) | pass, the same | pass, the same | pass, the same |
| Scan shift | 100 MHz, full scan | 18 chains flush (own check) | 18 chains flush (own check) | 18 chains flush, spare flops in them (own check) | 18 chains flush, the two used spares in them (own check) |
| SLVT share | at most 32% of cells | 6.9% (own check) | 7.3% (own check) | 8.6% (own check) | 8.6% (own check) |
| Power on the workload, TT | | 56.5 mW | 57.1 mW | 62.3 mW | 62.3 mW |
| Banned instances of the kit update | none after the update | 2,233 (2.88%), built before it | 0 (own check) | 0 (own check) | 0 (own check) |
| Standard cells changed by the ECO | at most 15% | | 4,844 of 72,239 (6.71%), none moved (own check) | | 0 added, removed, resized or moved (frozen); 9 spares connected |
| Floorplan, pins, pin order | as release 1.0 | | unchanged (frozen; own check) | ports, pins, order, outline unchanged (frozen) | ports, pins, order, outline, clock tree, base layers, M8/M9/V7/V8 unchanged (frozen) |
| Header and grant throughput, uniform mix | 990 per 1,000 cycles | 999 and 1,000 (bench `workload`) | the same RTL | 999 and 1,000 at 1.111 ns | 999 and 1,000 at 1.111 ns, hold clear |
| Header to acknowledgment | at most 8 cycles | 7 edges (a + 7), a + 9 on the uniform mix except behind a full write buffer (a few descriptors in 10,000) | the same RTL | the same RTL | the same RTL there |
| Cells | about 50,000 at synthesis | 51,754 at synthesis, 72,239 placed (own check) | 74,845 | 53,788 at synthesis, 74,291 placed | 53,718 at synthesis of the changed RTL; placed cells as the grade |
| Spare cells | | none | none | 12 groups, 168 cells | 159 left of 168 |
| Die | 1.5:1, at most 37,600 um2 | 237.33 x 158.22 um (37,550 um2), 52.92% | unchanged | unchanged | unchanged |
| Signal and power layers | M1 to M7, M8 and M9 | as specified | as specified | as specified | as specified |

Power and drop rest on the SRAM's typical-only Liberty, and paths through the
SRAM on its typical view with a 10% derate, so they are estimates. Power is
taken over the workload's measured window.

DRC and LVS read the GDS, which draws each of the 16 SRAMs as its outline and
pin labels because the kit has no layout of it. The decks therefore did not
see the macro's inside, nor the spacing of its own shapes to the block's
wires. When the GDS drew the macro's LEF shapes, every one of the 174 M4.S.2
markers lay between an SRAM pin and that SRAM's own supply stripe, none
against a block wire alone ([runs/drc_markers.rst](runs/drc_markers.rst)).
Chip integration must merge the macro's layout and run DRC again
([doc/integration.rst](doc/integration.rst), section SRAM).

## What is closed and open

Closed at release 1.2.1: the idle rule of an entry that owes a size-0 grant,
written into the interface page for every database and tested by
`hold_owed_idle` and `owed_stall` in the grant hold's `hold` run, with
`make test-bench-owed-idle` failing a copy of the RTL with the earlier
reading; `make signoff` signing off only the databases whose sign-off inputs
differ from their last passing release run, and `make signoff-all` all four
([runs/signoff_times.rst](runs/signoff_times.rst), each check's time in
`release_3` and `release_4`); the grant hold's views compared with the
grade's ([runs/views_me1.rst](runs/views_me1.rst): Liberty values moved by up
to 0.94 ps, so a chip reads the new files); the power of release 1.0 and the
grade by group ([runs/power_groups.rst](runs/power_groups.rst)); the ECO
flows' shared steps in one place; the findings on release 1.2, each with its
row in [doc/design_review.rst](doc/design_review.rst).

Closed at release 1.2: the grant hold specified (interface
page, section Grant hold; the plan's section The grant hold), modelled,
patched into a copy of the RTL and tested by eleven bench tests, ten of which
pass ([runs/grant_hold_me1.rst](runs/grant_hold_me1.rst)); the change made
in the metal layers of the grade's routed database with nine spare cells,
routing only the 22 changed nets; signed off with `--release` in one `make signoff` of all four databases,
with its own checks (6 of 6); its views target and integration notes;
the four findings on release 1.1, each with its row in
[doc/design_review.rst](doc/design_review.rst). The bench test
`hold_owed_idle` failed then, and the specification was corrected at 1.2.1.

![The grade's routed layout with the 22 nets of the grant hold drawn in cyan](doc/layout_routed_900_me1.png)

Closed at release 1.1: the 900 MHz grade, synthesized and closed at 1.111 ns
on the updated kit by the release flow with `GRADE=900`, after the gap on
release 1.0's databases was measured (-79.9 ps, and -97.1 ps at the raised
RC, [runs/grade_gap.rst](runs/grade_gap.rst)) and the plan's means were
written ([doc/plan.rst](doc/plan.rst), section The 900 MHz grade); its runs in
[runs/grade_900.rst](runs/grade_900.rst); spare cells in the grade; its views
(`make views GRADE=900`) and its section of the integration notes; the five
findings on release 1.0, each with its row in
[doc/design_review.rst](doc/design_review.rst) (release named by hash, the
plan's power grid section, the reset pins in shift, one copy of the shared
sign-off settings, spare cells).

Closed at release 1.0: release 1.0 and its ECO signed off, the bump plan
([runs/bump_plan.rst](runs/bump_plan.rst)), the kit update derived from the
kit ([runs/kit_damage.rst](runs/kit_damage.rst)), the ECO by script
([runs/eco.rst](runs/eco.rst)), hand-off views of both databases.

Open, or known weaknesses:

- A release run that signs off one grade database takes three to three and a
  half hours on this machine instance (173 minutes in `release_5`; its sign-off at
  `release_4`'s speed would have made it 206), because that database's
  constraint audits run 133 to 160 minutes on one core each; on 23 December,
  on an instance 1.7 to 2.4 times as fast, the grade's took 77. `make
  signoff-all` (four databases) was not run after 1.2; in `release_3` it
  took 5 h 16 min, and on this instance it needs two waves of two sign-offs.
- `make -n` on a sign-off target runs the sign-off, because its recipes call
  make.
- A chip that takes the grant hold's database must read its own Liberty
  files: their values differ from the grade's at 1.1 by up to 0.94 ps.
- Two mutants of the scheduler's copy of the hold (not reset, reset to 1)
  survive; they differ from the design only in a cycle in which no pick can
  happen (argued in runs/grant_hold_me1.rst).
- The SRAM has a typical timing view and no layout, so paths through it,
  power and drop are estimates, and its DRC at the chip is still to come.
- Two mutants of sign-off's draw survive there: an order that the
  specification leaves free (23) and a queue slot's reset value that is never
  read before it is written (99). Two more (10 and 95, on clock-gate enables)
  survive in sign-off's runs but fail the gated-clock harness, which runs in
  CI, since it reaches inside the design.
- Release 1.0's databases keep shift constraints that time the reset pins as
  data inputs, so their worst setup path is ``dp_rst_n`` into its
  synchronizer (+20.4 ps, +9.8 ps at the raised RC) behind hold buffers. The
  grade's constraints do not, and its reset paths have over 120 ps.
- The grade's VSS drop (1.872%) is higher than the plan's estimate of about
  1.41%. Its worst point is the east end of the west strip, where the grid's
  third VSS strap got no rail stacks, so the VSS rails hang from one column
  there, and the grade draws 64% more current at that spot
  ([runs/vss_drop.rst](runs/vss_drop.rst)). The grid is frozen in every
  delivered database.
- The grade's skew at the `core_clk` port registers is 41.4 ps against a
  limit of 55.5 ps at SS, less margin than release 1.0's 17.1 ps of 62.5.
- Lines 259 and 260 of the grant scheduler are not covered: a request about
  32,768 records ahead in the same cycle as a grant, whose outcome the
  specification does not fix.
- No ATPG and no at-speed test have been run.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), and the
synthesis, layout, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst). Nothing else is installed by the
project; `.ci/run` checks that each tool is there.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants on the RTL; synthesis through detailed placement, equivalence of the placed netlist with the RTL, the floorplan and scan-target check, sign-off's early checks; the project's own checks on their bad inputs |
| `make final` | Synthesis to the routed, filled layout: `build/flow/final/rce.def`, `rce.v`, `rce.gds` |
| `make views` | Hand-off views of the release database in `build/flow/views/`: LEF abstract, SPEF per corner, Liberty per mode and corner, SDCs, netlist, GDS, pass-through pin order |
| `make kit-update`, `make kit-damage` | The late kit update derived from the kit (banned cells, raised RC copies), and the release database timed under it |
| `make eco` | The kit-update ECO on the routed release database: `build/flow/eco/final/rce.def`, `rce.v`, `rce.gds` |
| `make eco-views` | The same views of the ECO database in `build/flow/eco/views/`, its SPEF at the raised RC |
| `make own-checks` | Scan flush through every chain, four-state reset run, SLVT share, full scan and clock gating, on the final netlist |
| `make check-eco-banned check-eco-changes check-eco-frozen` | The ECO's own targets: no banned instance, at most 15% of standard cells changed, floorplan, macros, pins and supply wires unchanged |
| `make final GRADE=900`, `make views GRADE=900` | The 900 MHz grade and its views, in `build/flow_900/`; `make design GRADE=900` writes the design description that its sign-off reads |
| `make grade-gap GRADE=900` | Release 1.0's database and its ECO timed at the grade's constraints, by path group and unit, with the worst paths |
| `make power-sources` | Sign-off's feed points (`signoff/rce_power.toml`, committed) from the drop stage |
| `make me1 GRADE=900`, `make me1-views GRADE=900` | The grant hold in the metal layers of the grade's routed database (`eco/grant_hold_me1.txt`), in `build/flow_900/me1/`, the changed RTL synthesized for the equivalence check, and its views; `make me1-source` applies `eco/grant_hold.patch` to a copy in `build/grant_hold/`; `make me1-image GRADE=900` draws the changed nets over the grade's routed layout |
| `make check-grant-hold` | The hold's bench run on a routed netlist (`CHECK_NETLIST`); `make test-check-grant-hold GRADE=900` sees it fail on the grade's netlist at 1.1 |
| `make signoff` | Everything above from a clean checkout, each database in a lane of its own: once built, its sign-off inputs are compared with the record of its last passing release run (`runs/release_inputs/`), and where they differ `signoff run --release` with the own checks starts at once, at most two at a time (times in `build/release_*.log`, logs in `build/signoff_*.log`, comparisons in `build/release_match_*.log`, new records in `build/release_inputs/`); `SIGNOFF_ALWAYS="PART ..."` signs off the named databases whatever their records say |
| `make signoff-all` | The same, with all four databases signed off; about five hours (run `release_3`), most of it the constraint audits of the two grade databases |
| `make release-match-PART` | One database's inputs against its record (PART: `release_1.0`, `release_1.0_eco`, `grade_900`, `grade_900_me1`); `make test-release-match` sees the comparison fail on a changed input |
| `make me1-views-diff GRADE=900` | The grant hold's views against the grade's at 1.1: abstract, timing models, pass-through pin order and SDCs; `make test-check-views-diff GRADE=900` sees it fail on bad copies |
| `make model` | The two Murphi models (outside CI; needs Debian's rumur) |
| `make doc-image` | The README's floorplan picture and the routed picture |

`build/` is a link to a folder under /var/cache, made by hand and not
committed; a clean checkout makes a plain folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and
  the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers, resets,
  ordering and latency
- [doc/model.rst](doc/model.rst): the Murphi models and what they decided
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/integration.rst](doc/integration.rst): views of the three databases, pins, clocks, budgets, resets, scan, the bump plan and drop, the SRAM abstract and what the ECO changed, for chip integration

