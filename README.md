# rce: receive reliability engine

`rce` is the receive reliability engine of a 2x400 Gb/s HPC NIC, hardened as one
flat block on ASAP7 at 800 MHz. It takes one 128-bit header descriptor per
cycle from the receive parser, tracks which records each of 2,048 senders has
delivered in eight 256x64 SRAM banks, keeps each sender's window, credit and
demand in eight more, answers every data packet with a selective
acknowledgment, and grants credit round-robin to senders with pending demand
from a 32-entry active set. The receive payload bus of port 0 (576 bits) also
crosses the block on its own 1 GHz clock, through two flop stages.

![Routed layout: the SRAM band along the south edge, logic to the north](doc/layout.png)

The picture is made by `make doc-image` from the routed GDS.

## Targets and results

Figures come from the run named in the last column; the runs are described in
[runs/](runs/) and listed in `runs/runs.csv`. "Flow" figures are the flow's own
estimates; "sign-off" figures are the `signoff` command's.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Header throughput, uniform mix | 990 per 1,000 cycles | 999 | bench `workload` (de2274f) |
| Grant throughput, uniform mix | 990 per 1,000 cycles | 1,000 | bench `workload` (de2274f) |
| Header to acknowledgment | at most 8 cycles | 7 edges (a + 7), a + 9 on the uniform mix | bench `resets`, `workload` |
| core_clk and dp_clk, SS 0.63 V 100 C | 1.25 ns and 1.00 ns, 30 ps uncertainty, 5% OCV | setup +20.4 ps (worst path: dp_rst_n into its synchronizer) | sign-off `signoff_3` (4fab2de) |
| Hold, SS and FF, both modes | 10 ps uncertainty | +14.8 ps at FF | sign-off `signoff_3` |
| Scan shift | 100 MHz | met, 18 chains flush | sign-off `signoff_3`; `make own-checks` |
| Cells at synthesis | about 50,000 | 51,754 (ACTIVE_DEPTH 32) | `synth_depth32` (94ec6bf) |
| Die | 1.5:1, 53% starting utilization | 237.33 x 158.22 um, 52.92% | `place_grid_frozen` |
| Static IR drop per rail | 2.5% | VDD 0.96%, VSS 2.41% | sign-off `signoff_3` (4fab2de) |
| DRC and LVS | no error class beyond a stock block's | pass | sign-off `signoff_3` |
| SLVT share | at most 32% of cells | 6.9% (4,976 of 72,239 cells) | `make own-checks` on `make final` (4fab2de) |
| Signal layers, power layers | M1 to M7, M8 and M9 | as specified | `check_floorplan.py`; sign-off routing |
| Late kit update exposure | counted at first synthesis | 4.36% of instances | `synth_depth32` |

## Status

**SIGNOFF PASS** at the specification's targets: the whole sign-off run
`signoff_3` on the layout of commit 4fab2de with the GDS of 9889a6f passed all
29 checks that apply (frozen, antenna, rebuilt, levels and faults are not
applicable). The run before it, `signoff_2`, failed only DRC, on the SRAM's
LEF shapes drawn into the GDS; see `runs/signoff_1.rst`, `runs/signoff_2.rst`
and `runs/signoff_3.rst`. `signoff/pending` is empty and absent. The own
checks pass on the same netlist (`make own-checks`: 4 passed). The static
drop on VSS (2.41%) has little margin, and figures through the SRAM rest on
its typical-only view.

The late kit update and its ECO have not been started.

`rce` is the only level and is flat, so its own timing is flat timing: no
hierarchy is stitched.

RTL freeze: the RTL is frozen at commit 94ec6bf, the last commit to change
rtl/. After it, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), and the
synthesis, layout, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst). Nothing else is installed by the
project; `.ci/run` checks that each tool is there.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants on the RTL; synthesis through detailed placement, equivalence of the placed netlist with the RTL, the floorplan and scan-target check, sign-off's early checks; the project's own checks on their bad inputs |
| `make final` | Synthesis to the routed, filled layout: `build/flow/final/rce.def`, `rce.v`, `rce.gds` |
| `make views` | Hand-off views: LEF abstract, SPEF, Liberty per mode and corner, SDCs, netlist, GDS, pass-through pin order |
| `make own-checks` | Scan flush through every chain, four-state reset run, SLVT share, full scan and clock gating, on the final netlist |
| `make model` | The two Murphi models (outside CI; needs Debian's rumur) |
| `signoff run signoff/rce.toml` | The whole sign-off on the final layout |

`build/` is a link to a folder under /var/cache, made by hand and not
committed; a clean checkout makes a plain folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and
  the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers, resets,
  ordering and latency
- [doc/model.rst](doc/model.rst): the Murphi models and what they decided
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/integration.rst](doc/integration.rst): views, pins, clocks, power and scan for chip integration

## Known weaknesses

- The SRAM has a typical timing view only, so paths through it and the power
  and drop figures are estimates.
- Four mutants survive; they are judged unobservable at the ports
  (power-saving enables and a write-back order that the specification leaves
  free).
- RTL assertions in the grant scheduler fire in a simulation that starts from a
  random state, at the first clock edge before the reset has reached the
  logic. The bench's own checks pass there; sign-off's gate-level runs from
  random starts have no assertions and pass.
- Demand saturation at 4,095 is not exercised by the bench or the models.
- The bench checks grants with one-sided rules, so an engine that grants less
  than it could is caught only by the liveness checks and bounded waits.
