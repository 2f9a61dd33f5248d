# Levuka-TUE

Levuka-TUE is the batched table-update DMA engine of a switch ASIC packet
pipeline. It takes descriptor-ring records from the host queue DMA on a
256-bit stream, bins them by table and bank into bank groups, merges the
updates that fall on one table-memory row in a direct-mapped cache of open
rows, and writes each merged row into a free slot (a bubble) of the table
memories, under per-table and global token budgets. A completion record goes
back to the host for each batch. It is built as one flat block on the ASAP7
kit at 850 MHz, with NUM_GROUPS = 5 bank groups and three SRAMs each.

![Routed layout of levuka_tue, run P5](doc/images/routed.png)

The picture shows the routed GDS of run P5, drawn by `make picture-routed`
with M2 to M7 in colour (the dense vertical bands are the M5 and M7 supply
straps) and the M8 and M9 supply straps in grey. The 15 SRAMs
stand flush with the north edge, one slice a group from west to east, and the
hub lies between groups 1 and 2 above the south ingest pins.
`doc/images/placement_units.png` colours the placement of run P5 by unit, and
`doc/images/density.png` shows its cell density.

## RTL freeze

The RTL is frozen at commit `4ddaf02`, the last commit that changed `rtl/`.
From freeze on, `make test` runs the sign-off coverage check too, and any RTL
change needs a reason from a report, a review or a failing test. Runs P4 and
P5 found no reason for one.

## Status

Run P5 rebuilds the layout with a new power grid, scan chains that end at
stitching on a plain-reset register near their port, and an ECO stage that
repairs hold after the final route on extracted parasitics and then routes
every net again. Its stages ran at 8 threads with the stage scripts of commit
`671e120` (synthesis to route from `117b1fa`, whose stage inputs the run
record compares). Routing only the ECO's changed nets among the old wires
left 3,500 router markers that 60 passes did not clear, so the full reroute
stays. P5 has no complete sign-off run yet, and nothing is signed off.
Partial sign-off runs of the P5 database pass slack (with the margins),
clocks, ir, power, grid, parasitics, corners, drc, routing, lvs, size,
structure, crossings, placement, macros, sdc, constrained and exceptions,
and fail electrical on one net. The P4 sign-off figures stand where P5 has none.

## Targets and measured results

Each figure names the run that made it (runs/index.rst). Figures of run P4
come from the stage scripts of commit `082b014` and its sign-off run.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock clk_core | 850 MHz at SS, 0.63 V, 100 C | setup +46.5 ps at SS, both modes (sign-off `slack`, partial run) | P5 |
| Setup margin | +20 ps at SS for the kit update | +46.5 ps | P5 |
| Hold | no violation, +5 ps margin at FF and TT | +8.6 ps at FF, +17.5 ps at TT, both modes (sign-off `slack`, partial run) | P5 |
| Port registers | within 5% of the period (59 ps) of the mean arrival | port skew 44.9 ps (sign-off `clocks` passes) | P5 |
| Clock slew | 60 ps at clock pins, typical corner | 39.0 ps (sign-off `clocks` passes) | P5 |
| Slew, capacitance | Liberty limits | 14 pins of one net over 320 ps (worst 334 ps) at SS; no capacitance miss (missed, pending) | P5 |
| Static IR drop | 2% a rail | 0.69% VDD, 0.73% VSS (sign-off `ir`); 4.13% in P4 | P5 |
| Power | reported | 112.8 mW on the workload (SRAMs 70.8, clock 16.1, leakage 2.1) | P5 |
| Drain, batch spread evenly | at least 1.5 entries a cycle at G = 6 (250 per kcycle and group) | 1,666 per kcycle at G = 5 (333 per group) | bench `+test=workload` |
| Notice to row write | at most 6 cycles | 3 cycles, fixed | bench, every run |
| Placed cells | about 50,000 | 99,778 after routing at G = 5 (87,434 placed before the tree; specification, section 1.3) | P5 |
| SRAMs | 3 a group | 15 at G = 5 | P5 |
| Utilization | 52% | 52.45% placed before the tree | P5 |
| Die | fixed at RTL freeze | 486.00 x 97.20 um, 47,239 um2 | P5 |
| SLVT share | at most 32% of cells | 14.1% after the tree | P5 |
| Layers | signals M1 to M7, supply M8 and M9 | M2 to M7 routed, sign-off `routing` passes; supply M5 to M9, pins on M9 | P5 |
| DRC | no marker beyond a stock block's | 0 markers in the 98 of 490 windows that sign-off checks (the others unchecked); 184 in P4 | P5 |
| LVS | every pin on its net | passes, SRAMs as black boxes | P5 |
| Exceptions | each with its reason, none wider | 11 over 316 of 67,178 endpoints (sign-off `exceptions` passes) | P5 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches, no exclusion | sign-off `coverage` |
| Mutants | sign-off bars | 27 of 30, 19 of 20 control | sign-off `mutants` |
| Late kit update (ECO) | same targets, no banned cell | P5 database timed on the updated kit: setup +26.8 ps at SS, 13,769 banned instances; ECO not run | E0 |

## What is closed and what is open

Closed in run P5, by partial sign-off runs and own checks:
- Power grid: M7 straps carry the step from M6 to M8, M5 and M6 straps are
  denser, M8 and M9 straps sit at 10.8 um, and every M9 strap is a pin along
  its whole length (specification, section 12). Sign-off drop 0.69% and
  0.73%. The supply via stacks that broke M6 maximum width and V7 enclosure
  in P4 no longer exist, and sign-off drc finds no marker of a rule that
  stock blocks do not break in the 98 of 490 windows it checks; the other
  windows were not checked.
- Scan: every chain ends on the plain-reset register nearest its port,
  chosen at stitching. The four-state run of the final netlist finds every
  `scan_out` bit known after reset.
- Hold and setup margins: +8.6 ps at FF, +17.5 ps at TT, +46.5 ps at SS.
- Exceptions: shift mode holds the reset pins high, and the reset
  exceptions no longer reach every reset register.
- Mutants 102 and 106 of merge rule 5 are killed by the merge case
  `hold_race`.
- Kit update script with its test and self-test, banned-cell and SRAM-place
  checks, ECO release stages and sign-off configuration, hand-off views with
  their black-box timing test, and clock, exception and unit reports.
- Clean-clone `.ci/run` of `671e120` passes with an empty HOME, and its
  placement equals that of P5.

Open:
- Electrical: 14 pins of one register-bank net over the slew limit after
  the ECO's full reroute (pending). The ECO must repair with a slew margin
  before the reroute.
- The complete sign-off run of P5, its record,
  the second run and the clean-clone rebuild of the whole flow; the frozen
  database therefore is not named yet.
- Incremental routing of the ECO: three attempts failed, so the full reroute
  stays, at about 55 to 70 minutes a run (runs/p5_closure.rst).
- The ECO release on the updated kit, its sign-off, the views of both
  releases and release 1.0.

## Running it

The tools needed are the machine's `signoff` command (the project's
sign-off), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and, for `make
model`, Debian's rumur. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off function checks with coverage, flow through placement, early sign-off, floorplan check |
| `make sim` | testbench runs on the RTL (`make sim-long` adds the count saturation run) |
| `make model` | Rumur protocol models (outside CI, about 8 minutes) |
| `make gds` | synthesis to the routed, filled GDS under build/flow (about 4 hours at 8 threads) |
| `make signoff` | the project's own checks, then every sign-off check on the routed design |
| `make signoff-record` | as `make signoff`, and renews runs/signoff.csv |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make pin-order` | writes the north-edge pin-order file doc/north_pins.csv |
| `make picture-routed` | draws doc/images/routed.png from the GDS |
| `make ir` | the flow's own static drop analysis on the placed design (`IR_POWER` may name a sign-off power table) |
| `make reports` | clock insertion and skew by branch, exceptions, cells by unit, unit and density pictures |
| `make worst-paths WORST_RUN=P6` | the five worst setup and hold paths of a sign-off run's timing reports into runs/reports |
| `make views`, `make views-check` | hand-off views of the original release and the black-box timing test |
| `make kit`, `make check-kit` | the updated kit under build/kit and its test against the installed kit |
| `make kit-sta-all` | timing of a routed database on the updated kit at SS, TT and FF |
| `make kit-gds` | the ECO release from the frozen routed database: banned cells replaced, repair, route, fill, GDS |
| `make signoff-eco` | the ECO release's own checks and its sign-off (`signoff/levuka_tue_eco.toml`) |
| `make views-eco` | hand-off views of the ECO release |

`make signoff` runs these own checks first: the scan shift simulation
through all 16 chains and the four-state reset simulation on the final
netlist (Icarus), the layout checks (utilization as the plan defines it, die
aspect, SLVT share, pin sides, north-edge bank order and the committed pin
order), and each check's self-test on a damaged copy. The SDC sets no
clock-path slew limit, so no own clock-slew script is run; the sign-off
`clocks` check judges the kit's 60 ps.

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes, and an edit of `flow/settings.tcl` reruns them all.
