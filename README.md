# Levuka-TUE

Levuka-TUE is the batched table-update DMA engine of a switch ASIC packet
pipeline. It takes descriptor-ring records from the host queue DMA on a
256-bit stream, bins them by table and bank into bank groups, merges the
updates that fall on one table-memory row in a direct-mapped cache of open
rows, and writes each merged row into a free slot (a bubble) of the table
memories, under per-table and global token budgets. A completion record goes
back to the host for each batch. It is built as one flat block on the ASAP7
kit at 850 MHz, with NUM_GROUPS = 5 bank groups and three SRAMs each.

![Routed layout of levuka_tue, run P4](doc/images/routed.png)

The picture shows the routed GDS of run P4, drawn by `make picture-routed`
with M2 to M7 in colour and the M8 and M9 supply straps in grey. The 15 SRAMs
stand flush with the north edge, one slice a group from west to east, and the
hub lies between groups 1 and 2 above the south ingest pins.
`doc/images/placement.png` shows the placement of run P2.

## RTL freeze

The RTL is frozen at commit `4ddaf02`, the last commit that changed `rtl/`.
From freeze on, `make test` runs the sign-off coverage check too, and any RTL
change needs a reason from a report, a review or a failing test. Run P4 found
no reason for one.

## Targets and measured results

Figures of run P4 come from the stage scripts of commit `082b014`, built
from synthesis on at 8 threads and judged by `make signoff-record`, whose
figures are in `runs/signoff.csv`. A clean-clone `.ci/run` of commit
`639d6e3`, whose stages through placement equal those of `082b014`, rebuilt
the placement with the same figures. Run
P2 is the placed trial of commit `74dc2a3`. Each figure names the run that
made it (runs/index.rst).

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock clk_core | 850 MHz at SS, 0.63 V, 100 C | setup +32.4 ps at SS after routing, extracted, both modes (sign-off) | P4 |
| Hold | no violation at any corner | -2.1 ps at FF on 5 of 31,941 endpoints (missed, pending); +6.6 ps at TT | P4 |
| Port registers | within 5% of the period (59 ps) of the mean arrival | port skew 46.8 ps (sign-off `clocks` passes) | P4 |
| Clock slew | 60 ps at clock pins, typical corner | 23.5 ps (sign-off `clocks` passes) | P4 |
| Slew, capacitance | Liberty limits | 28 pins over 320 ps and 3 over 46 fF at SS, all on relinked scan tails (missed, pending) | P4 |
| Drain, batch spread evenly | at least 1.5 entries a cycle at G = 6 (250 per kcycle and group) | 1,666 per kcycle at G = 5 (333 per group) | bench `+test=workload` |
| Bubble fill, every group | one offered bubble every 4 cycles | checked in every workload run, farthest groups included | bench `+test=workload`, `+test=merge` |
| Notice to row write | at most 6 cycles | 3 cycles, fixed | bench, every run |
| Placed cells | about 50,000 | 95,705 after routing at G = 5 (87,428 placed before the tree); at most 100,000 by the sign-off limit | P4 |
| SRAMs | 3 a group | 15 at G = 5 | P4 |
| Utilization | 52% | 52.45% placed before the tree, 54.47% after routing | P4 |
| Aspect ratio | 5:1, long edges north and south | 486.00 x 97.20 um, 5.000 | P4 |
| Die | sized at RTL freeze from the placed trial | 486.00 x 97.20 um, 47,239 um2; core 481.68 x 92.88 um | P4 |
| SLVT share | at most 32% of cells | 14.35% after routing | P4 |
| Layers | signals M1 to M7, supply M8 and M9 | M2 to M7 routed with 0 router markers; M8 and M9 supply | P4 |
| DRC | no marker beyond a stock block's | 184 markers in 2 rules in the supply via stacks (missed, pending) | P4 |
| LVS | every pin on its net | passes, SRAMs as black boxes | P4 |
| Static IR drop | 2% a rail | 4.13% VDD, 2.78% VSS at the tag SRAMs (missed, pending) | P4 |
| Power | reported | 112.3 mW on the workload (SRAMs 70.8, clock 16.0, leakage 2.1) | P4 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches, no exclusion | sign-off `coverage` |
| Late kit update (ECO) | same targets, no banned cell | not started | open |

## What is closed and what is open

Nothing is signed off. The recorded sign-off run of P4 passed 24 checks and
failed slack, electrical, ir and drc. The pending list was written after
that run started, so its verdict read FAIL. A second run of electrical, slack
and ir with the list read OPEN for all three; the drc rows were not run
again. Every miss stands in `signoff/pending` with its figure and reason,
and is listed below.

Closed:
- Specification, interface, integration notes and review table (doc/).
- Reference model (model/), Rumur protocol models (`make model`).
- Full-size RTL of every unit, frozen at `4ddaf02`.
- Self-checking testbench, twelve runs, passing on the RTL; coverage 100%
  of lines and 99.7% of branches; mutant bars met (27 of 30, 17 of 20).
- Scan: 16 chains stitched after placement, no chain across a clock or a
  clock-gate branch; the shift simulation
  passes through every chain of the final netlist.
- Clock tree with clock-pin slew within 60 ps at the typical corner and port
  registers within 5% of the period of the mean arrival.
- Routing on M2 to M7 with no router marker, supply on M8 and M9, fill, GDS
  by KLayout, final database, netlist and DEF.
- Sign-off checks that pass on run P4: lock, design, bench, coverage,
  mutants, gatesim (synthesized and final netlists), size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, lvs, power,
  corners, parasitics, clocks, sdc, constrained, exceptions, goals.
- Own checks from `make signoff`: scan shift, layout checks and every
  self-test pass; the north-edge pin-order file `doc/north_pins.csv`.

Open:
- Hold: -2.1 ps at FF on 5 endpoints into the group 0 row SRAM, after the
  ECO's full reroute (pending).
- Slew and capacitance on the nine scan-chain tails that the ECO relinked:
  the new last registers lie far from the west edge (pending). The fix is to
  pick the reset register nearest the port and repair after the relink.
- The four-state run fails: `scan_out[2]` stays unknown after reset, because
  chain 2 was made to end on a register whose reset acts only with its
  enable. The functional control outputs are known. This own check fails
  `make signoff` until the next layout run.
- Static IR drop 4.13% and 2.78% against 2%, and two DRC rules in the supply
  via stacks from M5 to M8 (pending). Both need a new power grid and a new
  layout run.
- The DRC deck ran on 98 of the 490 windows that sign-off draws; the others
  were not checked.
- The ECO for the late kit update.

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
| `make gds` | synthesis to the routed, filled GDS under build/flow (about 2.5 hours at 8 threads) |
| `make signoff` | the project's own checks, then every sign-off check on the routed design |
| `make signoff-record` | as `make signoff`, and renews runs/signoff.csv |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make pin-order` | writes the north-edge pin-order file doc/north_pins.csv |
| `make picture-routed` | draws doc/images/routed.png from the GDS |

`make signoff` runs these own checks first: the scan shift simulation
through all 16 chains and the four-state reset simulation on the final
netlist (Icarus), the layout checks (utilization as the plan defines it, die
aspect, SLVT share, pin sides, north-edge bank order and the committed pin
order), and each check's self-test on a damaged copy. The SDC sets no
clock-path slew limit, so no own clock-slew script is run; the sign-off
`clocks` check judges the kit's 60 ps.

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes, and an edit of `flow/settings.tcl` reruns them all.
