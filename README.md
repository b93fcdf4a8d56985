# rce: receive reliability engine

`rce` is the receive reliability engine of a 2x400 Gb/s HPC NIC, hardened as one
flat block on ASAP7 at 800 MHz. It takes one 128-bit header descriptor per
cycle from the receive parser, tracks which records each of 2,048 senders has
delivered in eight 256x64 SRAM banks, keeps each sender's window, credit and
demand in eight more, answers every data packet with a selective
acknowledgment, and grants credit round-robin to senders with pending demand
from a 32-entry active set. The receive payload bus of port 0 (576 bits) also
crosses the block on its own 1 GHz clock, through two flop stages.

![Floorplan: the SRAM band along the south edge with the corridor through it, the units' cells in colours, the pass-through stages at the west and east edges](doc/layout.png)

The floorplan picture is drawn from the final DEF by `make doc-image`, which
also draws the routed layout from the GDS
([doc/layout_routed.png](doc/layout_routed.png)).

## Status

**SIGNOFF PASS** for both databases from one `make signoff` in a fresh clone
of commit e3a5122 with an empty `build/` (run `release_1`,
[runs/release_1.rst](runs/release_1.rst)):

- the release database, as `make final` builds it, signed off by
  `signoff run signoff/rce.toml --release` (29 checks passed);
- the ECO database, the release database closed by ECO after the late kit
  update (`make eco`), signed off at the raised wire capacitance by
  `signoff run signoff/rce_eco.toml --release` (30 checks passed), whose
  `[frozen]` table holds it to the release database.

The own checks pass on both netlists, and the ECO's own targets pass.
`signoff/pending` is absent: nothing is known to fail.

Release 1.0 is the commit whose message begins "Release 1.0". The commits
between e3a5122 and it add the bench's gated-clock harness, the
demand-saturation case and the closing credit-edge check (tb/, tests/cases/,
their make rules and the simulation macro's plusargs), take sign-off's power
over the workload's measured window, and change documents and records. They
touch no RTL, constraint, layout script or flow setting, so both databases are
the same files. At commit e5d1572, `signoff run --only
bench,coverage,mutants,gatesim,power,ir --record` passed on both databases
(run `release_1b`), and CI passed at release 1.0.

`make final` was run in three fresh clones, twice at 23db9bc and once at
e3a5122, which differ in no layout input, and gave the same DEF, netlist and
database each time (md5 0bd20e16 for the DEF, 479f04c3
for the netlist), and the ECO gave the same files in two runs.

`rce` is the only level and is flat, so its own timing is flat timing: no
hierarchy is stitched. RTL freeze: the RTL is frozen at commit 94ec6bf. The
only change since, bfb59da, qualifies the assertions by reset for a review
finding, and leaves the synthesized netlist byte-identical.

## Targets and results

Each figure names its run, all on the databases of `release_1`; the runs are
described in [runs/](runs/) and listed in `runs/runs.csv`. Figures are
sign-off's unless marked "flow" or "own check".

| Target | Specification | Release database | ECO database (raised RC) |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, both modes | core_clk 1.25 ns, dp_clk 1.00 ns, 30 ps uncertainty, 5% OCV | +20.4 ps (dp_rst_n into its synchronizer); core_clk +79.4 ps, dp_clk +151.6 ps | +9.8 ps (dp_rst_n into its synchronizer); core_clk +61.0 ps, dp_clk +134.8 ps |
| Hold, SS and FF, both modes | 10 ps uncertainty | +14.8 ps at FF | +14.9 ps at FF |
| Slew and load | Liberty limits | worst slew 303.2 ps of 320, load 8.9 fF of 23.0 | worst slew 296.5 ps of 320, load 9.0 fF of 23.0 |
| Static IR drop per rail | 2.5% | VDD 0.926%, VSS 1.236% | VDD 0.979%, VSS 1.270% |
| DRC and LVS | no error class beyond a stock block's | pass, SRAM drawn as an abstract (below) | pass, SRAM drawn as an abstract |
| Scan shift | 100 MHz, full scan | met; 18 chains flush (own check) | met; 18 chains flush (own check) |
| SLVT share | at most 32% of cells | 6.9% (own check) | 7.3% (own check) |
| Power on the workload, TT | | 54.3 mW | 54.8 mW |
| Banned instances of the kit update | none after the ECO | 2,233 of 77,439 (2.88%) | 0 (own check) |
| Standard cells changed by the ECO | at most 15% | | 4,844 of 72,239 (6.71%), none moved (own check) |
| Floorplan, macros, pins, power grid | unchanged by the ECO | | unchanged (sign-off frozen; own check) |
| Header and grant throughput, uniform mix | 990 per 1,000 cycles | 999 and 1,000 (bench `workload`) | the same RTL |
| Header to acknowledgment | at most 8 cycles | 7 edges (a + 7), a + 9 on the uniform mix | the same RTL |
| Cells at synthesis | about 50,000 | 51,754, ACTIVE_DEPTH 32 (`synth_depth32`) | |
| Die | 1.5:1, 53% starting utilization, at most 37,600 um2 | 237.33 x 158.22 um (37,550 um2), 52.92% | unchanged |
| Signal and power layers | M1 to M7, M8 and M9 | as specified | as specified |

Power and drop rest on the SRAM's typical-only Liberty, and paths through the
SRAM on its typical view with a 10% derate, so they are estimates. At release
1.0 power is taken over the workload's measured window (`release_1b`):
56.5 mW and 0.934% and 1.241% on the release database, 57.1 mW and 0.988% and 1.276% on the ECO.

DRC and LVS read the GDS, which draws each of the 16 SRAMs as its outline and
pin labels because the kit has no layout of it. The decks therefore did not
see the macro's inside, nor the spacing of its own shapes to the block's
wires. When the GDS drew the macro's LEF shapes, every one of the 174 M4.S.2
markers lay between an SRAM pin and that SRAM's own supply stripe, none
against a block wire alone ([runs/drc_markers.rst](runs/drc_markers.rst)).
Chip integration must merge the macro's layout and run DRC again
([doc/integration.rst](doc/integration.rst), section SRAM).

## What is closed and open

Closed at release 1.0: both databases signed off at the specification's
targets; the bump plan feeds both rails alike ([runs/bump_plan.rst](runs/bump_plan.rst));
the kit update derived from the kit and its damage recorded
([runs/kit_damage.rst](runs/kit_damage.rst)); the ECO by script on the routed
database with zero banned instances ([runs/eco.rst](runs/eco.rst)); hand-off
views of both databases (`make views`, `make eco-views`); the review findings
of the landed work, each with its row in
[doc/design_review.rst](doc/design_review.rst).

Open, or known weaknesses:

- The SRAM has a typical timing view and no layout, so paths through it,
  power and drop are estimates, and its DRC at the chip is still to come.
- Two mutants of sign-off's draw survive there: an order that the
  specification leaves free (23) and a queue slot's reset value that is never
  read before it is written (99). Two more (10 and 95, on clock-gate enables)
  survive in sign-off's runs but fail the gated-clock harness, which runs in
  CI, since it reaches inside the design.
- The worst setup path of both databases is the ``dp_rst_n`` input into its
  synchronizer (+20.4 ps, +9.8 ps at the raised RC), a maximum delay of
  one period behind the hold buffers that its 0 ps input hold budget needs.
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
| `make signoff` | Everything above from a clean checkout, then `signoff run --release` on both databases and the own checks on both netlists |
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
- [doc/integration.rst](doc/integration.rst): views of both databases, pins, clocks, budgets, resets, scan, the bump plan and drop, the SRAM abstract and what the ECO changed, for chip integration

