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
with M2 to M7 in colour and the M8 and M9 supply straps in grey. The 15 SRAMs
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
repairs hold after the final route on extracted parasitics. Its stages ran at
8 threads with the stage scripts of commit `671e120` (synthesis to route
from `117b1fa`, whose stage inputs the run record compares). Routing only the
ECO's changed nets among the old wires left 3,500 router markers that 60
passes did not clear, so the ECO stage now routes every net again from the
guides, and that run was still going when this README was written. P5 has
no sign-off run yet, and nothing is signed off. The P5 figures below come
from its stage reports and from the flow's own drop analysis, and the
sign-off figures are still those of P4.

## Targets and measured results

Each figure names the run that made it (runs/index.rst). Figures of run P4
come from the stage scripts of commit `082b014` and its sign-off run.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock clk_core | 850 MHz at SS, 0.63 V, 100 C | setup +44.1 ps at SS after the route, before the ECO (flow's extraction); sign-off of P4 +32.4 ps | P5, P4 |
| Hold | no violation at any corner, +5 ps margin at FF and TT | -5.9 ps at FF and +0.4 ps at TT after the route; the ECO repairs to a 12 ps margin and routes again (running) | P5 |
| Setup margin | +20 ps at SS for the kit update | +44.1 ps after the route | P5 |
| Port registers | within 5% of the period (59 ps) of the mean arrival | -10.8 to +38.0 ps at SS after the tree; sign-off of P4 46.8 ps | P5, P4 |
| Clock slew | 60 ps at clock pins, typical corner | 47.3 ps at SS after the tree (estimates); sign-off of P4 23.5 ps at TT | P5, P4 |
| Drain, batch spread evenly | at least 1.5 entries a cycle at G = 6 (250 per kcycle and group) | 1,666 per kcycle at G = 5 (333 per group) | bench `+test=workload` |
| Placed cells | about 50,000 | 87,434 placed before the tree, 97,357 after it (specification, section 1.3) | P5 |
| SRAMs | 3 a group | 15 at G = 5 | P5 |
| Utilization | 52% | 52.45% placed before the tree | P5 |
| Die | fixed at RTL freeze | 486.00 x 97.20 um, 47,239 um2 (sign-off goal 47,230 to 47,250) | P5 |
| SLVT share | at most 32% of cells | 14.1% after the tree | P5 |
| Layers | signals M1 to M7, supply M8 and M9 | global route 0 overflow; route 0 router markers on M2 to M7 | P5 |
| Static IR drop | 2% a rail | own analysis at placement: 0.50% VDD, 0.55% VSS (timer power), 0.81% and 0.89% (P4 workload power); sign-off of P4 4.13% | P5 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches, no exclusion | sign-off `coverage` |
| Mutants | sign-off bars | 27 of 30, 19 of 20 control | sign-off `mutants` |
| Late kit update (ECO) | same targets, no banned cell | kit script and checks done; ECO not run | open |

## What is closed and what is open

Closed in P5's scripts, to be judged by its sign-off run:
- Power grid: M7 straps carry the step from M6 to M8, M5 and M6 straps are
  denser, M8 and M9 straps sit at 10.8 um, and every M9 strap is a pin along
  its whole length (specification, section 12). The supply via stacks that
  broke M6 maximum width and V7 enclosure in P4 no longer exist. The kit's
  deck found no marker of a rule that stock blocks do not break inside two
  clipped windows of the new grid; the whole die has not been checked.
- Scan: every chain ends on the plain-reset register nearest its port,
  chosen at stitching, before the port buffers and repair. The ECO no longer
  relinks chains.
- Hold: the ECO repairs at SS, TT and FF on extracted parasitics with a
  12 ps hold and 25 ps setup margin, then routes every net again from the
  guides.
- Exceptions: shift mode holds the reset pins high; a sign-off run of sdc,
  exceptions and constrained counted 11 exceptions over 316 of 67,178 timed
  endpoints, all passing (P4 database, new constraints).
- Mutants 102 and 106 of merge rule 5 are killed by the new merge case
  `hold_race`.
- Kit update script with its test and self-test, banned-cell and SRAM-place
  checks, the ECO release stages and sign-off configuration, the hand-off
  views and their black-box timing test, and the clock, exception and unit
  reports.

Open:
- Sign-off of P5, the P5 clock figures for the integration notes, the P5
  views and pictures.
- The ECO release on the updated kit (E0 timing, ECO run, its sign-off) and
  release 1.0.
- Incremental routing of the ECO: three attempts failed (1.8 million
  markers after an extraction in the same session, a pin without access
  point, then 3,500 markers that the router did not clear), so the full
  reroute stays, at about 70 minutes a run (runs/p5_closure.rst).
- The clean-clone rebuild of the whole flow has not been run on the P5
  scripts. A clean clone of `671e120` passed `.ci/run` (empty HOME), and its
  placement gave the same placement summary and scan-chain listing as P5,
  byte for byte.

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
