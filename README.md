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
![The 900 MHz grade's floorplan on the same die: the grant scheduler across the north half, above the band](doc/layout_900.png)

Release 1.0's floorplan (left) and the 900 MHz grade's (right), drawn from
their final DEFs by `make doc-image` and `make doc-image GRADE=900`, which
also draw the routed layouts from the GDS
([release 1.0](doc/layout_routed.png), [grade](doc/layout_routed_900.png)).

## Status

Four databases are delivered, all from the same RTL, the fourth with the
grant hold patched in:

| Database | What it is | Built by | Signed off by |
|---|---|---|---|
| Release 1.0 | the block at 800 MHz, `make final` | `build/flow/final/` | `signoff/rce.toml` |
| Kit-update ECO | release 1.0 re-closed by ECO after the late kit update, `make eco` | `build/flow/eco/final/` | `signoff/rce_eco.toml`, `[frozen]` to release 1.0 |
| 900 MHz grade | `core_clk` at 1.111 ns on the updated kit, same die, pins, pin order and bump plan, `make final GRADE=900`, then a clock-sink ECO on the routed database, `make clock-eco GRADE=900` | `build/flow_900/clock_eco/final/` | `signoff/rce_900.toml`, `[frozen]` ports, pins, pin order and outline to release 1.0 |
| Grade with the grant hold | the grade's flow on the RTL with `CTRL.GRANT_HOLD` patched in (`eco/grant_hold.patch`), `make final GRADE=900 VARIANT=hold` | `build/flow_900_hold/final/` | `signoff/rce_900_hold.toml`, `[frozen]` as the grade |

**All four databases passed sign-off with `--release` and their own checks
in one `make signoff`**, run `release_9` at 0be12e1
([runs/release_9.rst](runs/release_9.rst)). The grant scheduler's room
follows the interface page's Grants rule in every database
([runs/grant_room.rst](runs/grant_room.rst)), so all four were laid out
again: `release_6` ([runs/release_6.rst](runs/release_6.rst)) built release
1.0, the ECO, the grade's flow and the grade with the hold from an empty
`build/` in a fresh clone of 40adcc0, and the grade's clock-sink ECO, which
brought the clock pins that failed the grade in `release_8`
([runs/release_8.rst](runs/release_8.rst)) under sign-off's 60 ps at TT, was
built on the grade's routed database at 67f2e05. No layout stage's inputs
changed after those commits, so `release_9` found every database built and
signed off all four:

| Database | Release sign-off (`release_9`) | Own checks (`release_9`) |
|---|---|---|
| Release 1.0 | **SIGNOFF PASS** with `--release`, 29 checks | 4 of 4 |
| Kit-update ECO | **SIGNOFF PASS** with `--release`, 30 checks | 7 of 7 |
| 900 MHz grade | **SIGNOFF PASS** with `--release`, 30 checks, on the clock-sink ECO's database | 5 of 5 |
| Grade with the grant hold | **SIGNOFF PASS** with `--release`, 30 checks | 6 of 6, and the hold run fails on the grade's netlist as it should |

Releases 1.0 to 1.2.1 were each closed by one `make signoff` in a fresh
clone with an empty `build/` (`release_4` signed off the grade with the hold
and matched the other three to their records of `release_3`). They differ
from the present databases in the grant scheduler's room, and release 1.2's
grant hold was a change in the metal layers of the grade
(eco/grant_hold_me1.txt, flow/me1.tcl and flow/me1.mk, which run at commit
2354dde):

| Release | Commit | Release run | What it added |
|---|---|---|---|
| 1.3 | 0be12e1 | `release_9` ([record](runs/release_9.rst)) | the grant scheduler's room as the Grants rule gives it, in every database laid out again; the grade's clock-sink ECO; `make signoff` signing off every database |
| 1.2.1 | 5847422 | `release_4` ([record](runs/release_4.rst)) | the idle rule of an entry that owes a size-0 grant |
| 1.2 | 4dd6158 | `release_3` ([record](runs/release_3.rst)) | the grade with the grant hold |
| 1.1 | 10f4d31 | `release_2` ([record](runs/release_2.rst)) | the 900 MHz grade |
| 1.0 | d8bad51 | `release_1` ([record](runs/release_1.rst), at e3a5122) | release 1.0 and its kit-update ECO |

`signoff/pending` and `tb/pending` are absent: no sign-off check is pending
and no bench test fails. `rce` is the only level and is flat, so its own
timing is flat timing. The grant hold is a patch on a copy
([eco/grant_hold.patch](eco/grant_hold.patch)), so make builds the first
three databases from the RTL as it stands.

## Targets and results

Figures are sign-off's unless marked "flow" or "own check", and all are
from run `release_9` ([runs/release_9.rst](runs/release_9.rst)), the
`make signoff` at 0be12e1 that signed off the four databases, unless the
cell names another run. The others are described in [runs/](runs/) and
listed in `runs/runs.csv`; every sign-off figure that `release_9` gives is
the same as in `release_8` and `so_grade_release`.

| Target | Specification | Release 1.0 | Kit-update ECO (raised RC) | 900 MHz grade (raised RC) | Grade with the grant hold (raised RC) |
|---|---|---|---|---|---|
| Clock periods | core_clk 1.25 ns (grade 1.111 ns), dp_clk 1.00 ns, 30 ps uncertainty, 5% OCV | 1.25 ns | 1.25 ns | 1.111 ns | 1.111 ns |
| Setup, SS, both modes | met | +8.7 ps (dp_rst_n into its synchronizer) | +0.2 ps (the same path) | +19.5 ps (gnt_ready into its skid buffer) | +31.6 ps (one entry's room into another's through the pick) |
| Hold, SS and FF, both modes | met | +11.5 ps at FF | +10.8 ps at FF | +10.1 ps at FF (a scan hop between two write-buffer entries) | +15.1 ps at FF |
| Slew and load | Liberty limits | worst slew 307.1 ps of 320, load 9.8 fF of 23.0 (FF) | worst slew 303.1 ps of 320, load 10.0 fF of 23.0 (FF) | worst slew 298.9 ps of 320, load 13.4 fF of 23.0 (FF) | worst slew 318.4 ps of 320, load 31.2 fF of 46.1, that pin's limit |
| Static IR drop per rail | 2.5% | VDD 1.024%, VSS 1.316% | VDD 1.060%, VSS 1.362% | VDD 1.011%, VSS 1.647% | VDD 1.010%, VSS 1.385% |
| DRC and LVS | no error class beyond a stock block's | pass, SRAM drawn as an abstract (below) | pass, the same | pass, the same | pass, the same |
| Scan shift | 100 MHz, full scan | 18 chains flush (own check) | 18 chains flush (own check) | 18 chains flush, spare flops in them (own check) | 18 chains flush, spare flops in them (own check) |
| SLVT share | at most 32% of cells | 5.9% (own check) | 6.3% (own check) | 16.4% (own check) | 16.3% (own check) |
| Power on the workload, TT | | 56.4 mW | 57.0 mW | 63.4 mW | 64.1 mW |
| Banned instances of the kit update | none after the update | 2,364, built before it | 0 (own check) | 0 (own check) | 0 (own check) |
| Standard cells changed by the ECO | at most 15% | | 5,215 of 76,678 (6.80%), none moved (own check) | | |
| Floorplan, pins, pin order | as release 1.0 | | unchanged (frozen; own check) | ports, pins, order, outline unchanged (frozen) | ports, pins, order, outline unchanged (frozen) |
| Header and grant throughput, uniform mix | 990 per 1,000 cycles | 999 and 1,000 (bench `workload`) | the same RTL | 999 and 1,000 at 1.111 ns | 999 and 1,000 at 1.111 ns, hold clear |
| Header to acknowledgment | at most 8 cycles | 7 edges (a + 7), a + 9 on the uniform mix except behind a full write buffer (a few descriptors in 10,000) | the same RTL | the same RTL | the same RTL there |
| Cells | about 50,000 at synthesis | 55,471 at synthesis, 76,678 placed (own check) | 79,524 placed | 57,144 at synthesis, 80,223 placed (own check) | 56,743 at synthesis, 82,264 placed |
| Spare cells | | none | none | 12 groups, 168 cells | 12 groups, 168 cells, all unused |
| Die | 1.5:1, at most 37,600 um2 | 237.33 x 158.22 um (37,550 um2), 53.96% at the start | unchanged | unchanged | unchanged |
| Signal and power layers | M1 to M7, M8 and M9 | as specified | as specified | as specified | as specified |

Power and drop rest on the SRAM's typical-only Liberty, and paths through the
SRAM on its typical view with a 10% derate, so they are estimates. Power is
taken over the workload's measured window.

DRC and LVS read the GDS, which draws each of the 16 SRAMs as its outline and
pin labels because the kit has no layout of it. The decks therefore did not
see the macro's inside, nor the spacing of its own shapes to the block's
wires. When the GDS drew the macro's LEF shapes, every one of the 174 M4.S.2
markers lay between an SRAM pin and that SRAM's own supply stripe, none
against a block wire alone ([runs/drc_markers.rst](runs/drc_markers.rst), on
release 1.0's layout of release 1.2). Chip integration must merge the macro's
layout and run DRC again ([doc/integration.rst](doc/integration.rst), section
SRAM).

## What is closed and open

Closed in release 1.3: the grant scheduler's room worked out as the
interface page's Grants rule gives it, in every database
([runs/grant_room.rst](runs/grant_room.rst)), with the locked testbench's
step on credit edges far from B and C passing; every database laid out again
on release 1.0's die; the grade with the grant hold laid out from its RTL;
`make signoff` signing off every database it builds again, with no two
sign-offs started within 15 minutes of each other, and four jobs each, so
that two fit in memory; the grade's clock pins brought under sign-off's
60 ps at TT by a clock-sink ECO on its routed database
([runs/release_8.rst](runs/release_8.rst)); all four databases signed off
with `--release` and their own checks in one `make signoff`
([runs/release_9.rst](runs/release_9.rst)); eight statements
of the plan and the interface page corrected or completed; the three findings,
each with its row in [doc/design_review.rst](doc/design_review.rst).

Closed earlier: release 1.2.1's idle rule of an entry that owes a size-0
grant, tested by `hold_owed_idle` and `owed_stall` in the grant hold's `hold`
run, with `make test-bench-owed-idle` failing a copy of the RTL with the
earlier reading; release 1.2's grant hold, specified, modelled and tested
([runs/grant_hold_me1.rst](runs/grant_hold_me1.rst)); release 1.1's grade,
closed at 1.111 ns on the updated kit after the gap on release 1.0 was
measured ([runs/grade_gap.rst](runs/grade_gap.rst),
[runs/grade_900.rst](runs/grade_900.rst)), with spare cells; release 1.0 and
its ECO, the bump plan ([runs/bump_plan.rst](runs/bump_plan.rst)), the kit
update derived from the kit ([runs/kit_damage.rst](runs/kit_damage.rst)), the
ECO by script ([runs/eco.rst](runs/eco.rst)), and hand-off views of every
database.

Open, or known weaknesses:

- A `make signoff` of all four databases takes about four hours on this
  machine instance once they are built (3 hours 51 minutes in `release_9`)
  and about 50 minutes more from an empty `build/` (`release_6`): each lane
  runs a grade database and one of the release family (90 to 125 minutes
  each), most of each run in the constraint audits, which go through every
  port twice on one core. Two whole sign-offs at a time are all that the
  47 GB hold: a third, started beside two, was killed by the kernel twice
  ([runs/release_6.rst](runs/release_6.rst)), and so was one of two started
  in the same minute ([runs/release_8.rst](runs/release_8.rst)). `release_9`
  found every database built; no `make signoff` from an empty `build/` has
  run since the clock-sink ECO was added.
- The grade's clock-sink ECO mends the tree that the tree builder made; the
  builder's clustering, which hung registers on leaf buffers of their gated
  clock 38 to 45 um away, is not changed, so a new layout of any database can
  meet the same fault. Release 1.0's and the hold's trees have registers as
  far from their leaf buffers, and sign-off passed their clock pins.
- The kit-update ECO's worst setup path, `dp_rst_n` into its synchronizer,
  keeps 0.2 ps at sign-off. Release 1.0's shift constraints time the reset
  pins as data inputs with a 0 ps hold budget, so four hold buffers sit on
  that pin, and the raised capacitance takes almost all that release 1.0
  leaves (+8.7 ps). The grade's constraints do not time the reset pins so.
- About 55,500 cells at synthesis in release 1.0 (57,100 in the grade), 11%
  above the specification's "about 50,000", since the room of each of the 32
  active-set entries grew from 8 to 16 bits.
- `make -n` on a sign-off target runs the sign-off, because its recipes call
  make.
- The SRAM has a typical timing view and no layout, so paths through it,
  power and drop are estimates, and its DRC at the chip is still to come.
- Two mutants of sign-off's draw survive there: an order that the
  specification leaves free (21, `last_admit_q` stuck at 0) and a queue
  slot's reset value that is never read before it is written (99). Two more
  (10 and 95, on clock-gate enables) survive in sign-off's runs but fail the
  gated-clock harness, which runs in CI, since it reaches inside the design.
- Two mutants of the scheduler's copy of the hold (not reset, reset to 1)
  survive; they differ from the design only in a cycle in which no pick can
  happen (argued in runs/grant_hold_me1.rst).
- The grade's VSS drop (1.647%, `release_9`) is higher than the plan's
  estimate of about 1.41%. Its worst point is again the east end of the west
  strip, where the grid's third VSS strap got no rail stacks
  ([runs/vss_drop.rst](runs/vss_drop.rst), on the layout of release 1.2).
- Lines 251 and 252 of the grant scheduler are not covered: a request about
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
| `make final GRADE=900`, `make clock-eco GRADE=900`, `make clock-eco-views GRADE=900` | The 900 MHz grade's flow in `build/flow_900/`, then its clock-sink ECO, whose database in `build/flow_900/clock_eco/final/` is the grade's, and its views; the clock-pin slew at TT before and after the ECO is in `select/slew.txt` and `check/slew.txt` there, and `make test-check-clock-slew GRADE=900` sees the second report fail on the database before the ECO; `make design GRADE=900` writes the design description that its sign-off reads |
| `make grade-gap GRADE=900` | Release 1.0's database and its ECO timed at the grade's constraints, by path group and unit, with the worst paths |
| `make power-sources` | Sign-off's feed points (`signoff/rce_power.toml`, committed) from the drop stage |
| `make final GRADE=900 VARIANT=hold`, `make views GRADE=900 VARIANT=hold` | The grade with the grant hold and its views, in `build/flow_900_hold/`; `make hold-source` applies `eco/grant_hold.patch` to a copy of the RTL, model and bench in `build/grant_hold/` with the design description that its sign-off reads |
| `make check-grant-hold` | The hold's bench run on a routed netlist (`CHECK_NETLIST`); `make test-check-grant-hold GRADE=900` sees it fail on the grade's netlist, which lacks the hold |
| `make signoff` | Everything above from a clean checkout, and each database signed off with `signoff run --release` and its own checks as soon as it is built, in two lanes that each run one grade database and one of the release family, no two started within 15 minutes (`flow/signoff_lane.sh`), four jobs each (times in `build/release_*.log`, logs in `build/signoff_*.log`); about four hours for all four on this instance once they are built (`release_9`), about 50 minutes more from an empty `build/` (`release_6`) |
| `make test-check-views-diff` | The views comparison (`flow/views_diff.py`: abstract, timing models, pass-through pin order, SDCs) seen failing on bad copies of this build's views |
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
- [doc/integration.rst](doc/integration.rst): views of the four databases, pins, clocks, budgets, resets, scan, the bump plan and drop, the SRAM abstract and what the ECO changed, for chip integration

