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
straps) and the M8 and M9 supply straps in grey. Run P7 has the same
placement, grid and SRAMs, with 211 more repair buffers. The 15 SRAMs
stand flush with the north edge, one slice a group from west to east, and the
hub lies between groups 1 and 2 above the south ingest pins.
`doc/images/placement_units.png` colours the placement of run P5 by unit, and
`doc/images/density.png` shows its cell density.

## RTL freeze

The RTL is frozen at commit `4ddaf02`, the last commit that changed `rtl/`.
From freeze on, `make test` runs the sign-off coverage check too, and any RTL
change needs a reason from a report, a review or a failing test. Runs P4 to
P7 found no reason for one.

## Status

Run P7 is the closing run of the original level. It starts from the routed
database of run P5 (stages from synthesis to route of commit `117b1fa`),
runs the ECO stage of commit `56b96e2`, whose repair aims at a design-wide
slew limit 20% under the cells' 320 ps before its full reroute, then the
fix stage (nothing to repair) and the final stages, at 8 threads. The
figures below come from the P7 final database and the whole sign-off run of
it at the commit that adds runs/signoff.csv (`make signoff-record`, runs/signoff.csv).

The whole sign-off run of the P7 final database ends in SIGNOFF PASS of levuka_tue: 28 checks passed, none pending; frozen, antenna, rebuilt, levels, faults and record had nothing to judge (the record was written, not compared). The own checks pass too (runs/reports/p7_own_checks.txt).

Run P6 showed why P5's slew miss moved rather than closed: `repair_design`
judges a net's load slews at SS alone and without its margin, and one
112-load net read 317 ps at SS but 350 ps at FF after the reroute
(runs/p7_closure.rst). Hold at FF came out at +0.9 ps in P7, under the +5 ps
margin that the chip needs.

Run P8 rebuilt the flow from an empty build folder (commit `dcc5e24`, 8
threads): the stages from synthesis to route repeat P5 (the same router
marker counts and routed timing). Its ECO kept the clock nets' wires through
the reroute and still read +1.3 ps of hold at FF, and its fix stage's route
among the old wires stopped with 229 router markers, so P8 has no final
database. P8 found the cause of the hold loss: a register output that the
slew repair split kept its extracted wire to the loads that it lost (16.9 fF
instead of 1.7 fF), so the hold repair saw a slow launch on a scan link that
routing made fast (runs/p8_closure.rst). Run P9 runs the ECO of commit
`8fec1eb`, which estimates every net from placement before reading the
extraction, on the P8 routed database. Its ECO stage reads setup +49.9 ps
at SS, hold +8.3 ps at FF and +16.6 ps at TT, no electrical miss and no
router marker on the flow's own extraction; its sign-off run is not yet in.

## Targets and measured results

Each figure names the run that made it (runs/index.rst). Sign-off figures of
run P7 come from its whole sign-off run.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock clk_core | 850 MHz at SS, 0.63 V, 100 C | setup +48.5 ps at SS (func), +822.5 ps (shift), sign-off `slack` | P7 |
| Setup margin | +20 ps at SS for the kit update | +48.5 ps | P7 |
| Hold | no violation, +5 ps margin at FF and TT | +0.9 ps at FF, +6.3 ps at TT (func); +0.9 ps and +6.3 ps (shift): FF margin missed | P7 |
| Port registers | within 5% of the period (59 ps) of the mean arrival | port skew 43.8 ps (sign-off `clocks`) | P7 |
| Clock slew | 60 ps at clock pins, typical corner | 39.9 ps (sign-off `clocks`) | P7 |
| Slew, capacitance | Liberty limits | no miss at SS, TT or FF in either mode (sign-off `electrical`) | P7 |
| Static IR drop | 2% a rail | 0.69% VDD, 0.73% VSS (sign-off `ir`) | P7 |
| Power | reported | 112.8 mW on the workload | P7 |
| Drain, batch spread evenly | at least 1.5 entries a cycle at G = 6 (250 per kcycle and group) | 333.2 per kcycle and group at G = 5 | bench `+test=workload` |
| Notice to row write | at most 6 cycles | 3 cycles, fixed | bench, every run |
| Placed cells | about 50,000 | 99,986 after routing at G = 5 (87,434 placed before the tree; specification, section 1.3) | P7 |
| SRAMs | 3 a group | 15 at G = 5 | P7 |
| Utilization | 52% | 52.45% placed before the tree, 55.22% after routing (own check) | P7 |
| Die | fixed at RTL freeze | 486.00 x 97.20 um, 47,239 um2 | P7 |
| SLVT share | at most 32% of cells | 13.81% of 99,986 (own check) | P7 |
| Layers | signals M1 to M7, supply M8 and M9 | sign-off `routing` passes, 0 router markers; supply M5 to M9, pins on M9 | P7 |
| DRC | no marker beyond a stock block's | 0 markers of rules that stock blocks do not break, in the 98 of 490 windows that sign-off checks (the others unchecked) | P7 |
| LVS | every pin on its net | passes, SRAMs as black boxes | P7 |
| Exceptions | each with its reason, none wider | 11 over 316 of 67,178 endpoints (sign-off `exceptions` passes) | P7 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches, no exclusion | sign-off `coverage` |
| Mutants | sign-off bars | 27 of 30, 19 of 20 control | sign-off `mutants` |
| Hand-off views | black box against flat timing | within 7.3 ps on every port group at SS (`make views-check`) | P7 |
| Late kit update (ECO) | same targets, no banned cell | P5 database timed on the updated kit: setup +26.8 ps at SS, 13,769 banned instances; ECO not run | E0 |

## What is closed and what is open

Closed in runs P5 to P7, by the sign-off run of P7 and own checks:
- Power grid: M7 straps carry the step from M6 to M8, M5 and M6 straps are
  denser, M8 and M9 straps sit at 10.8 um, and every M9 strap is a pin along
  its whole length (specification, section 12). The supply via stacks that
  broke M6 maximum width and V7 enclosure in P4 no longer exist. Sign-off
  drc checks 98 of the die's 490 windows; the others were not checked.
- Scan: every chain ends on the plain-reset register nearest its port,
  chosen at stitching. The four-state run of the final netlist finds every
  `scan_out` bit known after reset, and the shift run passes all 16 chains.
- Electrical: the ECO repairs against a design-wide slew limit 20% under the
  cells' own, and no slew or capacitance miss remains at any corner.
- Setup margin +20 ps at SS, hold with no violation.
- Exceptions: shift mode holds the reset pins high, and the reset
  exceptions no longer reach every reset register.
- Mutants 102 and 106 of merge rule 5 are killed by the merge case
  `hold_race`.
- Hand-off views of the original level under `views/levuka_tue/`, with the
  black-box test within 7.3 ps of flat timing.
- Kit update script with its test and self-test, banned-cell and SRAM-place
  checks, ECO release stages and sign-off configuration.

Open:
- Hold margin at FF: +0.9 ps in P7 and +1.3 ps in P8 against the +5 ps
  that the chip's flat timing needs. Cause found in P8 (stale extracted
  wire on nets that the repair split; runs/p8_closure.rst); the fix is in
  run P9, whose ECO stage reads +8.3 ps at FF; its sign-off run is not yet
  in, and the database is not frozen until it passes.
- Incremental routing: the fix stage's route among the old wires stopped
  twice on scan-enable pins without access point (DRT-1231) in P6, and in
  P8 it ended with 229 router markers after 64 passes (runs/p8_closure.rst).
  The ECO keeps the full reroute, 62 to 73 minutes a run, and the fix
  stage's repair is not relied on.
- The clean-clone rebuild of the whole flow is not done. (A second whole
  sign-off run of P7 passes, its record check with it: 22 of 22 figures
  within 2% of runs/signoff.csv; runs/reports/p7_signoff.txt.)
- The ECO release on the updated kit, its sign-off, its views and release
  1.0 are not done.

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
