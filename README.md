# Levuka-TUE

Levuka-TUE is the batched table-update DMA engine of a switch ASIC packet
pipeline. It takes descriptor-ring records from the host queue DMA on a
256-bit stream, bins them by table and bank into bank groups, merges the
updates that fall on one table-memory row in a direct-mapped cache of open
rows, and writes each merged row into a free slot (a bubble) of the table
memories, under per-table and global token budgets. A completion record goes
back to the host for each batch. It is built as one flat block on the ASAP7
kit at 850 MHz, with NUM_GROUPS = 5 bank groups and three SRAMs each.

![Routed layout of levuka_tue, run P9](doc/images/routed.png)

The picture shows the routed GDS of run P9, drawn by `make picture-routed`
with M2 to M7 in colour (the dense vertical bands are the M5 and M7 supply
straps) and the M8 and M9 supply straps in grey. P9 has the placement,
grid and SRAMs of run P5, with 1,536 ECO buffers more. The 15 SRAMs
stand flush with the north edge, one slice a group from west to east, and the
hub lies between groups 1 and 2 above the south ingest pins.
`doc/images/placement_units.png` colours the placement of run P5 (the same
as P8's) by unit, and `doc/images/density.png` shows its cell density.

## RTL freeze

The RTL is frozen at commit `4ddaf02`, the last commit that changed `rtl/`.
From freeze on, `make test` runs the sign-off coverage check too, and any RTL
change needs a reason from a report, a review or a failing test. Runs P4 to
P9 found no reason for one.

## Status

Run P9 is the closing run of the original level, and its routed database is
frozen. The stages from synthesis to route ran from an empty build folder
at commit `dcc5e24` (run P8; they repeat run P5), and the ECO, fix, final
and GDS stages at commit `8fec1eb`, all at 8 threads. No stage script that
makes the frozen database changed after `8fec1eb`. The ECO repairs on
placement estimates overlaid by the route's extraction, so that a net that
the repair splits is timed with its new wire; P7 and P8 had timed such a
net with the extracted wire of its moved loads and lost hold through the
reroute (runs/p8_closure.rst). The fix stage found nothing to repair.

The whole sign-off run of the P9 final database (`signoff run
signoff/levuka_tue.toml --record`, with the own checks in a parallel `make
-k own-checks`) ends in SIGNOFF PASS of levuka_tue: 28 checks passed, none
pending; frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (the record was written, not compared). runs/signoff.csv holds its
figures. A second whole run of the same database (its own output folder)
ends in SIGNOFF PASS with 29 checks passed, the record check among them (22
of 22 figures within 2% of runs/signoff.csv). The own checks pass, each
with its self-test (runs/reports/p9_signoff.txt).

### Frozen routed database

| Item | Value |
|---|---|
| Run | P9 |
| Made by | `make gds` at 8 threads: synthesis to route at `dcc5e24`, ECO to GDS at `8fec1eb` (the stage scripts are the same at both for synthesis to route) |
| Database | `build/flow/6_final.odb`, sha256 `ce905bd798df5804682ff9937da14fdd2270e98b9aec6e120964c246c321cdc1` |
| GDS, DEF, netlist | checksums in runs/reports/p9_checksums.txt |
| Sign-off | SIGNOFF PASS of levuka_tue, setup +49.9 ps at SS, hold +8.3 ps at FF, +16.6 ps at TT |
| Cells | 99,975 placed standard cells without taps and fill, 13,700 um2 |

The checksums are those of this build. A second build of the same commits
was not compared with them; the stages from synthesis to route gave the
same router marker counts and routed timing as P5 did at `117b1fa`.

Earlier runs: P6 and P7 closed the slew miss of P5 (runs/p7_closure.rst);
P7 passed sign-off with hold +0.9 ps at FF. P8 rebuilt the flow, kept the
clock wires through the ECO's reroute (hold +1.3 ps at FF), and its fix
stage's route among the old wires ended with 229 router markers, so P8 has
no final database.

## Targets and measured results

Each figure names the run that made it (runs/index.rst). Sign-off figures of
run P9 come from its whole sign-off run.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock clk_core | 850 MHz at SS, 0.63 V, 100 C | setup +49.9 ps at SS (func), +831.5 ps (shift), sign-off `slack` | P9 |
| Setup margin | +20 ps at SS for the kit update | +49.9 ps | P9 |
| Hold | no violation, +5 ps margin at FF and TT | +8.3 ps at FF, +16.6 ps at TT, +29.4 ps at SS, in both modes | P9 |
| Port registers | within 5% of the period (59 ps) of the mean arrival | port skew 44.7 ps at SS, 37.1 ps at TT, 34.7 ps at FF (sign-off `clocks`) | P9 |
| Clock insertion and skew | reported for the chip's balancing | clk_core 406.6 / 460.6 / 513.6 ps (min / mean / max), skew 107.0 ps at SS; 257.3 / 290.2 / 328.7 ps, skew 71.4 ps at FF; clk_reg 66.7 / 67.5 / 68.5 ps at SS, 39.3 / 40.2 / 41.2 ps at FF; each clock-gate branch in the integration notes, section 3 (`make clock-report`, runs/reports/p9_clocks.txt) | P9 |
| Clock slew | 60 ps at clock pins, typical corner | 40.0 ps (sign-off `clocks`) | P9 |
| Slew, capacitance | Liberty limits | no miss at SS, TT or FF in either mode; worst slew 224 ps of 320 (sign-off `electrical`) | P9 |
| Static IR drop | 2% a rail | 0.69% VDD, 0.73% VSS (sign-off `ir`) | P9 |
| Power | reported | 112.8 mW on the workload | P9 |
| Drain, batch spread evenly | at least 1.5 entries a cycle at G = 6 (250 per kcycle and group) | 333.2 per kcycle and group at G = 5 | bench `+test=workload` |
| Notice to row write | at most 6 cycles | 3 cycles, fixed | bench, every run |
| Placed cells | about 50,000 | 99,975 after routing at G = 5 (87,434 placed before the tree; specification, section 1.3) | P9 |
| SRAMs | 3 a group | 15 at G = 5 | P9 |
| Utilization | 52% | 52.45% placed before the tree, 55.25% after routing (own check) | P9 |
| Die | fixed at RTL freeze | 486.00 x 97.20 um, 47,239 um2 | P9 |
| SLVT share | at most 32% of cells | 13.78% of 99,975 (own check) | P9 |
| Layers | signals M1 to M7, supply M8 and M9 | sign-off `routing` passes, 0 router markers; supply M5 to M9, pins on M9 | P9 |
| DRC | no marker beyond a stock block's | 0 markers of rules that stock blocks do not break, in the 98 of 490 windows that sign-off checks (the others unchecked) | P9 |
| LVS | every pin on its net | passes, SRAMs as black boxes | P9 |
| Exceptions | each with its reason, none wider | 11 over 316 of 67,178 endpoints (sign-off `exceptions` passes) | P9 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches, no exclusion | sign-off `coverage` |
| Mutants | sign-off bars | 27 of 30, 19 of 20 control | sign-off `mutants` |
| Hand-off views | black box against flat timing | within 7.3 ps on every port group at SS (`make views-check`, runs/reports/p9_views_check.txt) | P9 |
| Late kit update (ECO) | same targets, no banned cell | frozen P9 database timed on the updated kit before the ECO: setup +37.7 ps at SS, hold +8.1 ps at FF, +16.3 ps at TT, no slew miss, 13,787 banned instances (runs/e1_kit_timing.rst); the ECO's swap and repair ran once (all banned cells replaced, 92 slew and 129 hold buffers), its route not yet | E1 |

## What is closed and what is open

Closed in runs P5 to P9, by the sign-off run of P9 and own checks:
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
- Margins: setup +49.9 ps at SS (+20 needed), hold +8.3 ps at FF and
  +16.6 ps at TT (+5 needed), in both modes. The ECO times the nets that
  its repair changes on placement estimates instead of a stale extraction
  (runs/p8_closure.rst).
- Exceptions: shift mode holds the reset pins high, and the reset
  exceptions no longer reach every reset register.
- Mutants 102 and 106 of merge rule 5 are killed by the merge case
  `hold_race`.
- The routed database of P9 is frozen (section above), and its hand-off
  views are under `views/levuka_tue/`, the black-box test within 7.3 ps of
  flat timing.
- Kit update script with its test and self-test, banned-cell and SRAM-place
  checks, ECO release stages and sign-off configuration.

Open:
- Incremental routing: the fix stage's route among the old wires stopped
  twice on scan-enable pins without access point (DRT-1231) in P6, and in
  P8 it ended with 229 router markers after 64 passes (runs/p8_closure.rst).
  The ECO keeps the full reroute, 62 to 73 minutes a run, and the fix
  stage's timing repair is not relied on.
- The clean-clone rebuild of the whole flow and sign-off from a fresh clone
  is not done. P8 rebuilt synthesis to route from an empty build folder and
  repeated P5; the ECO to GDS of P9 ran once.
- Surviving mutants 18, 19, 23 (all) and 94 (control) pass the sign-off
  bars and have no test that kills them: 19, 23 and 94 change no output in
  any reachable state, and 18 (a clock-gate test enable) acts only in test
  mode, which the RTL bench does not drive (verification record, section
  3). A bench case with `test_mode` high and the functional enable low would
  show mutant 18; it is not written yet.
- The ECO release on the updated kit (`make kit-gds`), its sign-off, its
  views, the integration notes' section on what changed, and release 1.0
  are not done. A first start of the kit ECO on the frozen database stopped
  at its repair with EST-0104; `flow/kit_swap.tcl` now estimates the nets
  again after its edits, and the second start replaced every banned
  instance and repaired before the session ended (runs/e1_kit_timing.rst).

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
