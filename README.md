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
every run with its record. A released database is built from the files at
its commit.

| Release | Level | Files at commit | Signed off by |
|---|---|---|---|
| original (frozen) | `levuka_tue` | `8fec1eb` (run P9) | SIGNOFF PASS, runs P9 and C2 |
| 1.0 | `levuka_tue_eco`, the kit update as an ECO of the frozen database | `12993e6` (run K1) | SIGNOFF PASS, runs K1 and C2 |
| 1.0.1 | both levels above, GDS streamed without header dates | `36446dd` (run C2) | SIGNOFF PASS of both, run C2 `--release` |
| 1.1 | `levuka_tue_lp`, clock gating by enable and SRAM clock gating | `5db5215` (run L2) | SIGNOFF PASS, run L2 `--record` and `--release` |
| 1.2, original level | `levuka_tue` with the repaired register port and every flop on a scan chain | `510cb7b` (run P13, the same final database as run P10) | SIGNOFF PASS, run P13 `--record`, with every own check passing |
| 1.2, ECO level | `levuka_tue_eco`, the kit update as an ECO of release 1.2's original level | not laid out to its end | open; the level's last signed-off layout is release 1.0.1 (`36446dd`), which has the old register port |
| 1.2, low-power level | `levuka_tue_lp` with the repaired register port | not laid out to its end | open; the level's last signed-off layout is release 1.1 (`5db5215`), which has the old register port |

Releases up to 1.1 have the old register port, and the current testbench's
`+test=resets` fails on it: the register reset lets a request that no host
access carried reach the core, and an acknowledge can rise after a core
reset that undid its write. Release 1.2 repairs the port in the RTL of
every level (releases record, section 10), and tb/pending is empty. Of
release 1.2 only the original level is signed off (run P13). Its ECO and
low-power levels are not, so for the updated kit the handed-off releases
1.0.1 and 1.1 are the ones to use, and they have the old port.

Release 1.2's pins keep their edges, layers and order, but 940 of them lie
one or two tracks from their places in releases 1.0 and 1.1 (integration
notes, section 2).

## Targets and results

The table gives each level's figures from the run named in its heading:
the whole sign-off run on its final database and the level's own checks,
under the testbench of that time. A figure marked with an asterisk is held
by no committed report excerpt.

| Target | Limit | Original (P9) | Release 1.0 (K1) | Release 1.1 (L2) | Original, release 1.2 (P13) |
|---|---|---|---|---|---|
| Setup at SS, 850 MHz | +20 ps | +49.9 ps | +29.2 ps | +25.2 ps | +27.9 ps |
| Hold at FF / TT / SS | +5 ps | +8.3 / +16.6 / +29.4 ps | +9.1 / +16.8 / +27.7 ps | +8.7 / +12.1 / +12.1 ps | +8.6 / +18.2 / +28.9 ps |
| Port skew at SS / TT / FF | 59 ps | 44.7 / 37.1* / 34.7* ps | 45.7 / 40.9* / 38.1* ps | 50.3* / 39.5* / 33.2* ps | 32.9 / 22.8 / 17.8 ps |
| clk_core mean insertion at SS, skew | reported | 460.6 ps, 107.0 ps | 469.3 ps, 115.3 ps | 532.6* ps, 91.5* ps | 478.5 ps, 76.4 ps |
| Clock slew at TT | 60 ps | 40.0 ps | 44.1 ps | 38.3* ps | 27.7 ps |
| Worst slew | Liberty | 224* of 320 ps | 218* of 320 ps | 220* of 320 ps | 215 of 320 ps |
| Static drop VDD / VSS | 2% | 0.69* / 0.73% | 0.71* / 0.73% | 0.81* / 0.57*% | 0.66 / 0.73% |
| Workload power, of it in cells | goals of release 1.1: 96.0 and 36.6 mW | 112.8 mW | 113.9 mW | 91.38 mW, 31.79 mW | 111.57 mW |
| Drain, batch spread evenly | 250 a kcycle and group | 333.2 | 333.2 | 333.2 | 333.2 |
| Placed cells after routing | about 50,000, bar 100,000 | 99,975 | 101,238 | 98,699 | 96,661 |
| Utilization, placed / routed | 52% | 52.45 / 55.25% | 55.88% routed | 52.97 / 56.46% | 52.46 / 54.68% |
| SLVT share | 32% | 13.78% | 13.64% | 14.15% | 14.33% |
| Banned cells of the kit update | none | allowed by its kit | 0 | 0 | allowed by its kit |
| DRC, LVS | clean | pass | pass | pass | pass |
| Coverage, lines / branches | 90% | 100 / 99.7% | 100 / 99.7% | 100 / 99.66% | 100 / 99.66% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 27, 19 | 27, 19 | 26, 19 | 27, 19 |

## Status

Closed:
- Release 1.2 of the original level is signed off. Run P13 built it from
  an empty build folder (commit `510cb7b`, router at 14 threads) into a
  final database with run P10's checksums, and its sign-off run with
  `--record` gave SIGNOFF PASS (29 passed) beside `make -k -j4
  own-checks`, in which every own check passed, `pin_order` and the
  scan-shift count (15,465 of 15,465 flops on the 16 chains) included.
  `archive/` keeps a compressed copy of that final database, which the
  ECO level can start from (`ORIGINAL_ARCHIVE=1`, below).
- Releases 1.0, 1.0.1 and 1.1 were signed off under the testbench of their
  time (runs P9, K1, C2 and L2). Release 1.1 meets both power goals with
  4.6 and 4.8 mW to spare.
- The register port is repaired in every level's RTL. The locked testbench
  passes on the RTL of the original and low-power levels, both runs of
  `+test=resets` included, with 100% of lines and 99.66% of branches and
  mutants 27 of 30 and 19 of 20 on each (runs P10 and L4).
- Every flip-flop is on a scan chain. The flop with the asynchronous clear
  gets its own scan multiplexer from the flow. The scan-shift check counts
  every flop and failed on run R1's netlist (15,460 of 15,461 on chains);
  it passes on P10's placed netlist and on the final netlist of P10 and
  P13 (15,465 of 15,465).
  `check-floorplan` and the scan-shift check each have a self-test that
  takes that flop off its chain.
- The crossings and structure checks pass on the placed databases of the
  original and low-power levels, and the early checks on every level.
- Each own check has a self-test that fails on a damaged copy.

Open:
- Release 1.2 of the ECO level is not signed off. Its kit ECO stage ran
  once (run K2) and ended at setup +16.8 ps at SS and hold +3.7 ps at FF,
  short of the targets, so its kit fix stage must repair; no kit fix,
  final database, views, own checks or sign-off of this level exist. Its
  start is the archived final database of run P13, byte for byte P10's,
  which K2 started from.
- Release 1.2 of the low-power level is not signed off. It has been laid
  out to its clock tree (run L6) and once into its first route pass (run
  L5). Its global route stage did not repeat L4's figures in L5 (hold
  +10.4 ps at FF against +0.5 ps), and the step that differs was not
  found.
- On a machine whose cores run at 2.0 GHz one detailed route of the
  original level takes 2 h 28 min at 8 threads (run P12) and 1 h 40 min at
  14 (run P13), with the same routed database. Run P13 took 4 h 20 min
  from synthesis to the final GDS and 1 h 7 min more to the end of its
  views, own checks and sign-off run. With run K2's and P10's stage times scaled
  to such a machine, an estimate and not a run, the ECO level needs about
  5 hours from the archived final database to the end of its sign-off
  run. From the archive the kit ECO stage timed the start and made the
  edits of run K2 (run K3), and its reroute gave K2's markers in its
  first seven passes; it was not recorded to its end.
- `archive/` holds a database in the installed OpenROAD's format. The
  archive check holds only its checksums; a restore under another
  OpenROAD that cannot read the database fails in its DEF step, and the
  ECO level must then start from a build of the original level.
- The repair stages after routing (`flow/fix.tcl`, `flow/lp/fix.tcl`) give
  the route among the old wires 16 passes, then route every signal net
  from its guides once if markers remain or the router stops on a pin
  without access point. No run of this design has taken that second route.
  Clock nets keep their wires in it, so it cannot clear a marker on a
  clock wire. The cause of R1's stall (2,311 markers) is not proven
  (runs/r1_register_crossing.rst, section 6).
- Two makes of different levels started side by side can run one stage of
  the original level at the same time, since the low-power level's
  floorplan reads the original level's. In run P12 both wrote the same
  bytes.
- `make signoff` has never run over every level as one command, and the
  SRAM-place check of the final DEFs has not run on release 1.2.
- The low-power level's clock tree is deeper than the original level's
  (539.7 ps mean insertion at SS after the tree in L4 and L6, against
  464.0 ps in P10 and P12). A shallower tree was not tried.
- Three mutants (and one control mutant) survive on each RTL. Each has an
  own check or a proof that it changes no output (verification record,
  sections 3 and 6).
- The macro power rests on the fakeram model and the specification's SRAM
  figures, so release 1.1's saving is an estimate in its SRAM part.
- The original level's ECO and fix stages judge hold at TT and FF only, and
  sign-off judges SS too.
- Each sign-off drc run checks only the part of the die that the command
  draws (98 of 490 windows).

## Running it

The project needs the machine's `signoff` command, which is the project's
sign-off, and Yosys, OpenROAD, KLayout, Verilator, Icarus Verilog and, for
`make model`, Debian's rumur. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.
Every stage reruns when the content of its inputs changes, never on a date.

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off function checks on both RTL versions, flow through placement, floorplan check and its self-test, early sign-off of every level, the archive check and its self-test |
| `make gds` | every level from synthesis at 8 threads, one stage at a time: `build/flow/6_final.gds`, `7_final.gds` and `build/lp/flow/6_final.gds` |
| `make kit-gds`, `make lp-gds` | the original level with the ECO level, or the low-power level, alone (`lp-place`, `lp-route` and the other stages too) |
| `make signoff` | each level in turn: its views, its own checks and every sign-off check (`signoff-original`, `signoff-eco`, `signoff-lp` for one) |
| `make sim`, `make model` | testbench runs on the RTL, Rumur protocol models |
| `make views-lp`, `make views-lp-check` | the low-power level's hand-off views and their black-box timing test (`views`, `views-eco` for the others) |
| `make picture-layout-lp` | the picture above |
| `make kit-gds ORIGINAL_ARCHIVE=1` | the ECO level from the original level's final database in `archive/` (run P13's), checked against its stored checksums, with no stage of the original level run |
| `make archive-check`, `make archive-original` | the archive unpacked and held to its checksums, and to the built final files where they exist; the generator of `archive/` |

A detailed route takes up to 42 GB, so no routing stage may run beside
another or beside a sign-off run on a 47 GB machine. The Makefile is
`.NOTPARALLEL` for that reason. `THREADS` (8 unless given) pins the thread
count of every stage, and `ROUTE_THREADS` (`THREADS` unless given) that of
the sessions that run the detailed router: the route, ECO, fix and hold
stages of each level. Releases up to 1.1 were built with both at 8 (7 for
the low-power level). At 14 threads the original level's detailed route
gives the database of the route at 8 threads, byte for byte, 1.5 times as
fast, at a peak of 38.7 GB (run P13, section 3).

The design is described in doc/: the specification, the interface and
integration notes, the verification record, the design review, the
protocol models and the releases record. Each own check and the other
targets are listed in the releases record (doc/releases.rst), section 9.
