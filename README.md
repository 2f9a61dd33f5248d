# Levuka-TUE

Levuka-TUE is the batched table-update DMA engine of a switch ASIC. It takes
descriptor-ring records from the host queue DMA on a 256-bit stream, bins
them by table and bank into bank groups, merges updates that fall on one
table-memory row, and writes each merged row into a free slot of the table
memories under per-table and global token budgets. A completion record goes
back to the host for each batch. It is one flat block on the ASAP7 kit at
850 MHz, with five bank groups of three SRAMs each (specification, section 1).

![Layout of release 1.1](doc/images/layout_lp.png)

The picture shows release 1.1 after detailed routing in run L3, drawn by
`flow/picture_units.py` from a DEF of that stage's database (`make
picture-layout-lp` draws the final DEF the same way). Standard cells are
coloured by unit, the 15 SRAMs are grey with black outlines and the 1,979
signal pins are black ticks on the die's edge. Wires and supply straps are
left out. The SRAMs stand on the north edge, and the hub lies between
groups 1 and 2 above the south ingest pins. doc/images holds the routed
pictures of each level.

## Releases

Each release is a level of the design with its own sign-off configuration
in `signoff/`. The releases record (doc/releases.rst) gives the history of
each release with the runs and figures behind it, and runs/index.rst lists
every run with its record.

| Release | Level | Files at commit | Signed off by |
|---|---|---|---|
| original (frozen) | `levuka_tue` | `8fec1eb` (run P9) | SIGNOFF PASS, runs P9 and C2 |
| 1.0 | `levuka_tue_eco`, the kit update as an ECO of the frozen database | `12993e6` (run K1) | SIGNOFF PASS, runs K1 and C2 |
| 1.0.1 | both levels above, GDS streamed without header dates | `36446dd` (run C2) | SIGNOFF PASS of both, run C2 `--release` |
| 1.1 | `levuka_tue_lp`, clock gating by enable and SRAM clock gating | `5db5215` (run L2) | SIGNOFF PASS, run L2 `--record` and `--release` |
| 1.2 (in progress) | `levuka_tue_r12`, release 1.1 with the register crossing repaired for resets of one domain | RTL and checks at this commit | not signed off: routed, repair stage failed (run R1) |

The original level and releases 1.0 and 1.1 were signed off under an
earlier testbench. The current testbench's `+test=resets` finds two faults
of their shared register port (releases record, section 10). They keep
their RTL so that `make` rebuilds their released databases, so their runs of
`+test=resets` fail, and tb/pending lists those runs with the coverage,
mutant and gate-level checks that need them. A sign-off of these three
levels is now OPEN, not PASS. Release 1.2 repairs both faults.

## Targets and results

The table gives each level's figures from the run named in its heading:
the whole sign-off run on its final database and the level's own checks,
under the testbench of that time. A figure marked with an asterisk is held
by no committed report excerpt. Release 1.2 has no layout figures yet.

| Target | Limit | Original (P9) | Release 1.0 (K1) | Release 1.1 (L2) |
|---|---|---|---|---|
| Setup at SS, 850 MHz | +20 ps | +49.9 ps | +29.2 ps | +25.2 ps |
| Hold at FF / TT / SS | +5 ps | +8.3 / +16.6 / +29.4 ps | +9.1 / +16.8 / +27.7 ps | +8.7 / +12.1 / +12.1 ps |
| Port skew at SS / TT / FF | 59 ps | 44.7 / 37.1* / 34.7* ps | 45.7 / 40.9* / 38.1* ps | 50.3* / 39.5* / 33.2* ps |
| clk_core mean insertion at SS, skew | reported | 460.6 ps, 107.0 ps | 469.3 ps, 115.3 ps | 532.6* ps, 91.5* ps |
| Clock slew at TT | 60 ps | 40.0 ps | 44.1 ps | 38.3* ps |
| Worst slew | Liberty | 224* of 320 ps | 218* of 320 ps | 220* of 320 ps |
| Static drop VDD / VSS | 2% | 0.69* / 0.73% | 0.71* / 0.73% | 0.81* / 0.57*% |
| Workload power, of it in cells | goals of release 1.1: 96.0 and 36.6 mW | 112.8 mW | 113.9 mW | 91.38 mW, 31.79 mW |
| Drain, batch spread evenly | 250 a kcycle and group | 333.2 | 333.2 | 333.2 |
| Placed cells after routing | about 50,000, bar 100,000 | 99,975 | 101,238 | 98,699 |
| Utilization, placed / routed | 52% | 52.45 / 55.25% | 55.88% routed | 52.97 / 56.46% |
| SLVT share | 32% | 13.78% | 13.64% | 14.15% |
| Banned cells of the kit update | none | allowed by its kit | 0 | 0 |
| DRC, LVS | clean | pass | pass | pass |
| Coverage, lines / branches | 90% | 100 / 99.7% | 100 / 99.7% | 100 / 99.66% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 27, 19 | 27, 19 | 26, 19 |

## Status

Closed:
- The original level and release 1.0 were signed off, and release 1.0.1
  repeats their databases byte for byte with a GDS that a rebuild repeats
  (run C2).
- Release 1.1 was signed off on run L2's final database and meets both
  power goals with 4.6 and 4.8 mW to spare.
- Release 1.2's RTL passes the sign-off function checks (bench, 100% of
  lines and 99.66% of branches, mutants 27 of 30 and 19 of 20) and the own
  checks that need no layout. Its crossings and structure checks pass on
  its placed database, with its SRAMs and pins at release 1.0's places.
- Each own check has a self-test that fails on a damaged copy. The
  self-test of `make lp-test-enable` applies the level's surviving mutant
  19 and fails on its gate.

Open:
- Release 1.2 is not signed off. Run R1 routed it with no marker, but the
  repair stage's route after routing stalled at 2,311 markers and the stage
  failed (runs/r1_register_crossing.rst). Its cause is not yet found, and
  the level has no final database, views or sign-off run.
- The original level and releases 1.0 and 1.1 fail the current
  testbench's `+test=resets` (tb/pending), as above.
- `make signoff` has never run over every level as one command, and the
  SRAM-place check of the releases' final DEFs has not run (it passed on
  the DEFs after global and detailed routing, runs C4 and L3). Run S1, which
  was to do both, lost its build folder with the machine
  (runs/s1_release_rebuild.rst).
- Release 1.1's clock tree is deeper than release 1.0's (532.6 ps mean
  insertion at SS against 469.3 ps). A shallower tree was not tried.
- Five mutants survive on release 1.1's RTL and three on the original RTL.
  Each has an own check or a proof that it changes no output (verification
  record, sections 3 and 6).
- The macro power rests on the fakeram model and the specification's SRAM
  figures, so release 1.1's saving is an estimate in its SRAM part.
- Release 1.0's ECO and fix stages judge hold at TT and FF only. Release
  1.0 passes at SS, and release 1.1 uses its own stages, which judge all
  three corners.
- Each sign-off drc run checks only the part of the die that the command
  draws (98 of 490 windows). Eleven draws over the two release 1.0 levels
  found no marker of a rule that stock blocks do not break.

## Running it

The project needs the machine's `signoff` command, which is the project's
sign-off, and Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog and, for
`make model`, Debian's rumur. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.
Every stage reruns when the content of its inputs changes, never on a date.

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off function checks on the three RTL versions, flow through placement, floorplan check, early sign-off of every level |
| `make gds` | every level from synthesis at 8 threads, one stage at a time: `build/flow/6_final.gds`, `7_final.gds`, `build/lp/flow/6_final.gds` and `build/r12/flow/6_final.gds` |
| `make r12-gds` | release 1.2 alone (`r12-place`, `r12-route` and the other stages too) |
| `make signoff` | each level in turn: its views, its own checks and every sign-off check (`signoff-original`, `signoff-eco`, `signoff-lp`, `signoff-r12` for one) |
| `make sim`, `make model` | testbench runs on the RTL, Rumur protocol models |
| `make views-lp`, `make views-lp-check` | release 1.1's hand-off views and their black-box timing test (`views`, `views-eco`, `views-r12` for the others) |
| `make picture-layout-lp` | the picture above |

A detailed route takes up to 42 GB, so no routing stage may run beside
another or beside a sign-off run on a 47 GB machine. The Makefile is
`.NOTPARALLEL` for that reason.

The design is described in doc/: the specification, the interface and
integration notes, the verification record, the design review, the
protocol models and the releases record. Each own check and the other
targets are listed in the releases record (doc/releases.rst), section 9.
