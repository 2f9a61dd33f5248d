# Levuka-TUE

Levuka-TUE is the batched table-update DMA engine of a switch ASIC packet
pipeline. It takes descriptor-ring records from the host queue DMA on a
256-bit stream, bins them by table and bank into bank groups, merges the
updates that fall on one table-memory row in a direct-mapped cache of open
rows, and writes each merged row into a free slot (a bubble) of the table
memories, under per-table and global token budgets. A completion record goes
back to the host for each batch. It is built as one flat block on the ASAP7
kit at 850 MHz, with NUM_GROUPS = 5 bank groups and three SRAMs each.

![Placement of levuka_tue, run P2](doc/images/placement.png)

The picture shows the placed database of run P2 (before clock tree
synthesis), drawn by `make picture` from the standard-cell rows and the SRAM
outlines: the 15 SRAMs stand flush with the north edge (white), one slice a
group from west to east, and the hub lies between groups 1 and 2 above the
south ingest pins.

## Targets and measured results

Figures of runs P1 and P2 come from commit `74dc2a3`, rebuilt from a clean
clone by `.ci/run` with the same results. Run P3 ran the clock-tree and
global-route stages of commit `88a593a` on that placement. Each figure names
the run that made it (runs/index.rst). Nothing is signed off yet: only the function checks and the
flow through placement have run.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock clk_core | 850 MHz at SS, 0.63 V, 100 C | setup WNS +15.7 ps after clock tree and global route (estimated parasitics) | P3 |
| Hold at FF | no violation | +5.2 ps after global route | P3 |
| Port registers | within 5% of the period (59 ps) of the mean arrival | -21.2 to +27.2 ps at SS, -13.8 to +25.0 ps at FF | P3 |
| Clock slew | 60 ps at clock pins | 86 ps at clock-gate pins, 113 ps inside the tree at SS (missed) | P3 |
| Drain, batch spread evenly | at least 1.5 entries a cycle at G = 6 (250 per kcycle and group) | 1,666 per kcycle at G = 5 (333 per group) | bench `+test=workload` |
| Bubble fill, every group | one offered bubble every 4 cycles | checked in every workload run, farthest groups included | bench `+test=workload`, `+test=merge` |
| Notice to row write | at most 6 cycles | 3 cycles, fixed | bench, every run |
| Placed cells | about 50,000 | 87,336 at G = 5 (above the estimate, see P1) | P2 |
| SRAMs | 3 a group | 15 at G = 5 | P2 |
| Utilization | 52% | 52.41% placed, before the tree | P2 |
| Aspect ratio | 5:1, long edges north and south | 486.00 x 97.20 um, 5.000 | P2 |
| SLVT share | at most 32% of cells | 15.7% placed | P2 |
| Port budgets | north 530/470 ps, south 640/590 ps, west 4.0 ns | `signoff run --early` on the placed database: sdc, constrained, exceptions and taps pass | P2 |
| Layers | signals M1 to M7, supply M8 and M9 | global route on M2 to M7 with no overflow; detailed route not run | P3 |
| Static IR drop | 2% a rail | not run yet | open |
| Late kit update (ECO) | same targets, no banned cell | not started | open |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review table (doc/).
- Reference model (model/), Rumur protocol models (`make model`).
- Full-size RTL of every unit, with wrappers for SRAMs, clock gates and
  synchronizers.
- Self-checking testbench, twelve runs, all passing on the RTL (`make sim`,
  `signoff run ... --only bench`); sign-off mutant bars met (27 of 30 and 17
  of 20, survivors explained in doc/verification.rst).
- Constraints for the func and shift modes; synthesis, floorplan, power grid,
  scan flip-flop swap and placement, with timing met at placement; clock tree
  and global route with setup and hold met and no overflow (run P3).

Open (not run yet, so signoff/pending holds no row):
- Clock slew over the 60 ps limit after the tree (run P3).
- Scan stitching, detailed routing, GDS and a full `signoff run`.
- Coverage (runs from RTL freeze on) and gate-level simulation.
- The project's own sign-off scripts (scan shift simulation, four-state
  simulation, north-edge pin order file).
- The ECO for the late kit update.

## Running it

The tools needed are the machine's `signoff` command (the project's sign-off),
Yosys, OpenROAD, Verilator, KLayout and, for `make model`, Debian's rumur.
The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off function checks, flow through placement, early sign-off, floorplan check |
| `make sim` | testbench runs on the RTL |
| `make model` | Rumur protocol models (outside CI, about 8 minutes) |
| `make place` | synthesis, floorplan, power grid and placement, under build/flow |
| `make check-floorplan` | floorplan and scan targets on the placed database |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes.
