# Levuka-TUE

Levuka-TUE is the batched table-update DMA engine of a switch ASIC packet
pipeline. It takes descriptor-ring records from the host queue DMA on a
256-bit stream, bins them by table and bank into bank groups, merges the
updates that fall on one table-memory row in a direct-mapped cache of open
rows, and writes each merged row into a free slot (a bubble) of the table
memories, under per-table and global token budgets. A completion record goes
back to the host for each batch. It is built as one flat block on the ASAP7
kit at 850 MHz, with NUM_GROUPS = 5 bank groups and three SRAMs each.

![Routed layout of release 1.0, run K1](doc/images/routed_eco.png)

The picture shows the routed GDS of release 1.0 (run K1, the ECO release on
the updated kit), drawn by `make picture-routed-eco` with M2 to M7 in colour
(the dense vertical bands are the M5 and M7 supply straps) and the M8 and M9
supply straps in grey. `doc/images/routed.png` shows the original release
(run P9) in the same way. Both have the placement, grid and SRAMs of run P5.
The 15 SRAMs stand flush with the north edge, one slice a group from west to
east, and the hub lies between groups 1 and 2 above the south ingest pins.
`doc/images/placement_units.png` colours the placement of run P5 (the same
as P8's) by unit, and `doc/images/density.png` shows its cell density.

## RTL freeze

The RTL is frozen at commit `4ddaf02`, the last commit that changed `rtl/`.
From freeze on, `make test` runs the sign-off coverage check too, and any RTL
change needs a reason from a report, a review or a failing test. Runs P4 to
P9, K1 and the rebuilds C1 and C2 found no reason for one.

## Release 1.0

Release 1.0 is the ECO design on the updated kit: the frozen routed
database of the original release (run P9) with every banned cell replaced,
repaired, rerouted and signed off on the updated Liberty and extraction
rules (run K1, runs/k1_kit_eco.rst). Its files are those of commit
`12993e6`. The figures below come from the builds and sign-off runs named
with them, and no stage script that makes either database changed after
them; release 1.0.1 changed only the GDS stream.

| Level | Database | Made by | Sign-off |
|---|---|---|---|
| `levuka_tue` (original, frozen) | `build/flow/6_final.odb` | run P9: `make gds`, synthesis to route at `dcc5e24`, ECO to GDS at `8fec1eb` | `signoff run signoff/levuka_tue.toml --release`: SIGNOFF PASS, 30 passed (runs/reports/release_levuka_tue.txt) |
| `levuka_tue_eco` (release 1.0) | `build/flow/7_final.odb`, sha256 `4ed67d89...3ab5` (runs/reports/k1_checksums.txt) | run K1: `make kit-gds` at `7545d54` on the P9 database | `signoff run signoff/levuka_tue_eco.toml --record`: SIGNOFF PASS, 29 passed (runs/reports/k1_signoff.txt); `--release`: SIGNOFF PASS, 31 passed, record 22 of 22 within 2% (runs/reports/release_levuka_tue_eco.txt) |

Both levels meet the same locked limits (`signoff/levuka_tue.limits.toml`).
The ECO level's own checks pass: no banned instance among 101,253 in the
final netlist, every SRAM and pin where the frozen DEF has it, the updated
kit against the installed one (70 checks), the layout checks, the
four-state and scan shift simulations of the ECO netlist, and the black-box
timing test of its views. Each check has a self-test on a damaged copy; the
self-tests of the simulations and the layout checks damage the P9 views and
were not run again on K1's.

Sign-off's frozen check holds release 1.0 to the frozen database in ports,
pins, pin order, outline, logic and clock tree, and counts what changed:

| Figure (sign-off `frozen`, run K1) | Value |
|---|---|
| Cells added | 2,033: 770 AO or OA cells with 770 `INVx1` for the removed AOI and OAI cells, 391 `BUFx4` and 102 buffers of other sizes (`make kit-cell-changes`, runs/reports/c2_kit_cell_changes.txt). The stage logs report 181 hold-buffer insertions and 102 slew buffers; how the 391 `BUFx4` split among them was not traced |
| Cells removed | 770 (AOI and OAI cells of four inputs or more) |
| Cells resized | 13,017 (to the next drive up, 8 of them clock-tree dummy loads) |
| Cells moved | 9,339 (legalization among locked cells; no SRAM, pin, clock buffer or clock gate; of the 8 resized clock-tree dummy loads, four moved 0.108 um, one 1.89 um, and one was flipped) |
| Nets rerouted | 69,690 (every signal net but 2,006 clock nets) |

## Release 1.0.1

Release 1.0.1 is release 1.0 with the GDS of both levels streamed without
header dates, so that a rebuild repeats its checksum. Its databases, DEF,
netlists, SPEF and text views are those of release 1.0 byte for byte (run
C2), and `make gds-compare` finds the shapes of each GDS equal to a
time-stamped stream of the same DEF. The release's files are those of
commit `36446dd`; the commits after it change only the README, the
documents and the run reports.

| Level | GDS sha256 (run C2) | Release sign-off |
|---|---|---|
| `levuka_tue` | `8c5c8b68...3fd1` | `signoff run signoff/levuka_tue.toml --release`: SIGNOFF PASS, 30 passed, lock and rebuilt included, record 22 of 22 (runs/reports/release_101_levuka_tue.txt) |
| `levuka_tue_eco` | `454a84b6...a2a5` | `signoff run signoff/levuka_tue_eco.toml --release`: SIGNOFF PASS, 31 passed, frozen 6 of 6, record 22 of 22 (runs/reports/release_101_levuka_tue_eco.txt) |

Both release runs ran on run C2's databases in this repository's
checkout, with the lock beside it, so the lock check passed too. The own
checks of both levels passed on the same databases
(runs/reports/c2_own_checks.txt, c2_own_checks_eco.txt). These parts of
`make signoff` were run one by one, not as one `make signoff`.

## Release 1.1 (low power)

Release 1.1 is the low-power level `levuka_tue_lp`. It keeps the function,
ports, outline, pin places and SRAM places of release 1.0, and is built from
synthesis on the updated kit with 99 new clock gates (specification, section
17):
- one gate for each SRAM, on its chip enable,
- one for each 64-bit word and each slot of the row issue,
- one for each entry of the group input FIFOs, the ingest FIFO and the
  completion table,
- six for the register bank.

Its goals are at most 96.0 mW of workload power and 36.6 mW of standard-cell
power (`signoff/levuka_tue_lp.limits.toml`). The level is signed off on run
L2's final database, with 91.38 mW and 31.79 mW (below).

The first build, run L1, met both goals (91.12 mW and 31.53 mW) but was not
signed off. Its whole sign-off run (runs/reports/l1_signoff_record.txt)
passed 28 checks and failed `slack` on one path, a scan input's hold at SS
(-6.7 ps, from `scan_in[7]`). Release 1.0's ECO and fix stages judge hold at
TT and FF only, and read the SDC before the wires, which picks an earlier
reference register for the port budgets. L1 spent over four of its seven
hours in the routes of its ECO, fix and hold stages (runs/l1_low_power.rst).

Run L2 (runs/l2_low_power.rst) rebuilds the level from an empty build
folder with a flow of its own after the clock tree (commit `4077fd3`):
- `flow/lp/groute.tcl` reads the SDC after the global route's parasitics,
  loads TT beside SS and FF, and repairs to 18 ps of setup, 12 ps of hold
  and a slew 30% under the limit.
- `flow/lp/fix.tcl` is the one repair after routing, in place of the ECO
  and fix stages. It reads the SDC after the extracted wires, judges hold
  at SS, TT and FF, and routes only the nets that changed.
- The hold stage (`flow/lp/hold.tcl`) then repairs only where a corner is
  under 5 ps.

After L2's detailed route (1 h 27 min), setup at SS was +25.3 ps and no pin
missed its slew or capacitance limit, against L1's +19.7 ps and 233 misses.
The repair stage added 621 hold buffers and routed the 1,216 nets it
changed in 48 minutes; the hold stage then found every corner over 5 ps and
changed nothing. The level's stages took 3 h 05 min from synthesis to GDS,
against about seven hours for L1. The views and doc/images/routed_lp.png
come from L2's final database.

On that database, `signoff run signoff/levuka_tue_lp.toml --only
slack,power,goals,electrical` (runs/reports/l2_signoff_partial.txt) passed
every timing item: setup +25.2 ps at SS, hold +12.1 ps at SS, +12.1 ps at
TT and +8.7 ps at FF, in both modes. Power was 91.38 mW, 31.79 mW of it in
standard cells. L1's two pending hold rows were removed, since nothing
fails under them.
Release 1.1's files are those of commit `5db5215`: run L2's stages
(commit `4077fd3`) and the records of its sign-off. `signoff run
signoff/levuka_tue_lp.toml --release` on that commit's build gave SIGNOFF
PASS: 30 checks passed, the record's 23 items among them, and frozen,
antenna, levels and faults had nothing to judge
(runs/reports/release_11_levuka_tue_lp.txt). The commits after it change
no stage script, RTL or design file: they add the Makefile's
`.NOTPARALLEL` line and change the README, views/README.md, the
specification's layout and the run records.

The whole sign-off run on L2's final database, `signoff run
signoff/levuka_tue_lp.toml --record` (24 min at 12 jobs,
runs/reports/l2_signoff_record.txt), gave SIGNOFF PASS: 29 checks passed,
and frozen, antenna, levels, faults and record had nothing to judge. Its
21 figures are in runs/signoff.csv.

The level's RTL is `designs/levuka_tue_lp.json`. The twelve changed units
sit in `rtl_lp/`, and the other nine come from the frozen `rtl/`. They live
in a folder of their own, not in a patch, so that each changed unit can be
read and proved against its frozen version as a file. The level's stages
run the released stage scripts through `flow/lp/stage.tcl`, which adds the
updated kit and `flow/lp/settings.tcl`. The floorplan, scan-stitch and
clock-tree scripts are its own, in `flow/lp/`. No file that release 1.0.1's
stages read changed (`git diff 36446dd -- flow mk/flow.mk mk/kit.mk rtl
constraints sim` shows only new files under `flow/lp/` and report scripts),
and the level's databases lie under `build/lp/flow`.

The power of each group, before and after, is listed below. Release 1.0's
figures are run C2's release run of `levuka_tue_eco`. Release 1.1 has three
figures from run L1. The first is the estimate before routing on its tree
stage (`make lp-power-estimate`, runs/reports/l1_power_estimate_tree4.txt):
the sign-off power check's workload activity of that stage's netlist, with
wires estimated from placement. The second is the sign-off power check on
the routed database before its ECO (runs/reports/l1_route_power.txt). The
third is the whole sign-off run on the final database of the fix stage
(runs/reports/l1_signoff_record.txt). The last column is the sign-off power
check on run L2's final database (runs/reports/l2_signoff_partial.txt),
which the saving is taken from.

| Group (mW) | Release 1.0 (C2) | Release 1.1, tree estimate (L1) | Release 1.1, routed (L1) | Release 1.1, final (L1) | Release 1.1, final (L2) | Saving (L2) |
|---|---|---|---|---|---|---|
| macro | 70.81 | 59.31 | 59.59 | 59.59 | 59.59 | 11.22 |
| clock | 16.35 | 10.67 | 10.66 | 10.66 | 10.67 | 5.68 |
| sequential | 16.65 | 10.36 | 10.37 | 10.33 | 10.30 | 6.35 |
| combinational | 10.05 | 9.89 | 10.32 | 10.54 | 10.82 | -0.77 |
| cells (total less macro) | 43.05 | 30.92 | 31.35 | 31.53 | 31.79 | 11.26 |
| total | 113.86 | 90.23 | 90.94 | 91.12 | 91.38 | 22.48 |

The plan expected 11.0 mW from the SRAM gates and 9.7 mW of cell power
from the register gates (specification, section 17.3), against 11.2 mW and
11.3 mW on L2's final database. L2's extra hold and slew buffers cost
0.28 mW of combinational power against L1. The macro figure rests on the fakeram Liberty's
clock-pin energy and on the specification's SRAM figures (37.5 mW, the same
in both columns), so its share of the saving is an estimate.

What has been shown on the level so far:
- The locked testbench passes on the level's RTL, with 100% of lines and
  99.66% of branches covered, and the mutant bars met: 26 of 30 caught, and
  19 of 20 in control logic (`signoff run signoff/levuka_tue_lp.toml --only
  lock,design,bench,coverage,mutants`, PARTIAL with every check passing).
- `make lp-equivalence` proves by induction that each of the seven changed
  units with registers gives its frozen version's outputs in every cycle
  from reset, with the frozen SRAM's word left free after an idle edge.
  The row merge and its SRAMs are proved inside the bank group.
- `make lp-gate-idle` proves on the level's RTL, with the new gates inside
  each group modelled as clock enables, that each group's own gate closes
  only in idle cycles.
- `make lp-test-enable` shows that `SE` equals `scan_en | test_mode` on all
  104 gates. `make lp-gate-clocks` shows that every gate is clocked from
  `clk_core` or its group gate through wires alone. Each target has a
  self-test that fails on a damaged copy.
- A review of the plan by a reader who had no part in it found five faults,
  and each was fixed before routing (design review, section 4).
- The floorplan equals release 1.0's, with the same outline, pins, north
  pin order and SRAM places. The tree stage keeps the port registers within
  43 ps of the mean clock arrival at SS.
- On run L1's routed database before its ECO, the sign-off checks that read the
  netlists pass: equiv, rtl, structure, crossings, and gatesim with all 24
  bench runs on both netlists (runs/reports/l1_route_checks.txt).
- Every own check passes on run L2's final database but the SRAM-place
  check on the final DEFs, which has not run (see Open): no
  banned cell among 98,714 instances, the six layout checks, four-state,
  the scan shift of all 16 chains and its self-test, the views' black-box
  test within 3.6 ps and its self-test, the four proofs with their
  self-tests, mutants 29 and 94, and the kit check
  (runs/reports/l2_own_checks.txt). The scan links between clock nets are
  the same as L1's: 127 of 15,444 (runs/reports/l2_chain_links.txt).
- The SRAM-place check (`make check-srams`) finds every SRAM and pin of
  the level where release 1.0 has them, on the DEFs of this checkout's
  rebuilds after global routing (run C4 of release 1.0, run L3 of this
  level; runs/reports/l3_check_srams.txt), and its self-test fails on a
  moved SRAM and pin.

## Status

Both levels of release 1.0 are signed off, and so is release 1.1, the
low-power level (above). The original level's routed database (run P9)
is frozen, and release 1.0 is its ECO for the kit's late update. A
clean-clone rebuild of both levels (run C1: `make gds`, then `make
signoff`, at 8 threads) repeated the databases, DEF and netlists of P9 and
K1 byte for byte, and gave SIGNOFF PASS at both levels with every own
check passing. Run C2 rebuilt them again from an empty build folder on a
new machine, and run C3 repeated the original level's final files once
more before its machine was replaced (runs/c1_rebuild.rst). Run L3
rebuilds release 1.1 on the machine that replaced it and repeats L2's
figures stage by stage as far as it went (runs/l3_low_power_rebuild.rst).

The streamed GDS held the time of its writing in its headers, so no
rebuild could repeat its checksum. `flow/gds.py` now writes zero dates, and
release 1.0.1 is release 1.0 with both levels' GDS streamed so. Its
databases and every other view are those of release 1.0 byte for byte.

### Frozen routed database

| Item | Value |
|---|---|
| Run | P9, repeated by C1 and C2 |
| Made by | `make gds` at 8 threads: synthesis to route at `dcc5e24`, ECO to GDS at `8fec1eb` (the stage scripts are the same at both for synthesis to route) |
| Database | `build/flow/6_final.odb`, sha256 `ce905bd798df5804682ff9937da14fdd2270e98b9aec6e120964c246c321cdc1` |
| GDS, DEF, netlist | checksums in runs/reports/p9_checksums.txt; the GDS of release 1.0.1 in runs/reports/c2_checksums.txt |
| Sign-off | SIGNOFF PASS of levuka_tue, setup +49.9 ps at SS, hold +8.3 ps at FF, +16.6 ps at TT |
| Cells | 99,975 placed standard cells without taps and fill, 13,700 um2 |

Earlier runs: P6 moved the slew miss of P5 to another net, and P7 closed it
(runs/p7_closure.rst); P7 passed sign-off with hold +0.9 ps at FF. P8 rebuilt the flow, kept the
clock wires through the ECO's reroute (hold +1.3 ps at FF), and its fix
stage's route among the old wires ended with 229 router markers, so P8 has
no final database.

## Targets and measured results

Each figure names the run that made it (runs/index.rst). The original level
is run P9 on the installed kit, release 1.0 is run K1 on the updated kit,
and release 1.1 is run L2, whose figures come from its whole sign-off run
on its final database (`--record`, runs/reports/l2_signoff_record.txt, with
the per-corner items of that run's report) and its own checks
(runs/reports/l2_own_checks.txt), unless the row says otherwise. Run L1's
figures, on a database that was not signed off, are in runs/l1_low_power.rst.
Sign-off figures come from each level's whole sign-off run. Run C2 rebuilt
both databases byte for byte, and its release runs of release 1.0.1 gave
the same setup, hold, power, port skew, clock slew and coverage figures
(runs/reports/c2_signoff_figures.txt).

| Target (requirements) | Limit | Original, run P9 | Release 1.0, run K1 | Release 1.1, run L2 |
|---|---|---|---|---|
| Clock clk_core | 850 MHz at SS, 0.63 V, 100 C | setup +49.9 ps at SS (func), +831.5 ps (shift) | setup +29.2 ps at SS (func), +827.8 ps (shift) | setup +25.2 ps at SS (func), +868.6 ps (shift) |
| Setup margin | +20 ps at SS for the kit update | +49.9 ps | +29.2 ps | +25.2 ps |
| Hold | no violation, +5 ps margin at FF and TT | +8.3 ps at FF, +16.6 ps at TT, +29.4 ps at SS, in both modes | +9.1 ps at FF, +16.8 ps at TT, +27.7 ps at SS, in both modes | +8.7 ps at FF, +12.1 ps at TT, +12.1 ps at SS, in both modes |
| Port registers | within 5% of the period (59 ps) of the mean arrival | port skew 44.7 / 37.1 / 34.7 ps at SS / TT / FF | port skew 45.7 / 40.9 / 38.1 ps at SS / TT / FF | port skew 50.3 / 39.5 / 33.2 ps at SS / TT / FF |
| Clock insertion and skew | reported for the chip's balancing | clk_core 406.6 / 460.6 / 513.6 ps (min / mean / max), skew 107.0 ps at SS; 257.3 / 290.2 / 328.7 ps, skew 71.4 ps at FF (runs/reports/p9_clocks.txt) | clk_core 411.4 / 469.3 / 526.7 ps, skew 115.3 ps at SS; 259.5 / 295.5 / 337.0 ps, skew 77.5 ps at FF; clk_reg 67.4 / 68.2 / 69.1 ps at SS; each branch in the integration notes, section 3 (runs/reports/k1_clocks.txt) | clk_core mean 532.6 ps at SS, 405.0 ps at TT, 331.9 ps at FF, skew 91.5 ps; clk_reg mean 63.4 ps at SS (sign-off figures clock_arrival and clock_skew) |
| Clock slew | 60 ps at clock pins, typical corner | 40.0 ps | 44.1 ps | 38.3 ps |
| Slew, capacitance | Liberty limits | no miss at any corner or mode; worst slew 224 ps of 320 | no miss at any corner or mode; worst slew 218 ps of 320 | no miss at any corner or mode; worst slew 220 ps of 320 at FF |
| Static IR drop | 2% a rail | 0.69% VDD, 0.73% VSS | 0.71% VDD, 0.73% VSS | 0.81% VDD, 0.57% VSS |
| Power | reported | 112.8 mW on the workload | 113.9 mW on the workload | goals 96.0 mW in all and 36.6 mW of cells: 91.38 mW and 31.79 mW (sign-off `goals` passes) |
| Drain, batch spread evenly | at least 1.5 entries a cycle at G = 6 (250 per kcycle and group) | 333.2 per kcycle and group at G = 5 (bench `+test=workload`) | the same RTL and bench | the same RTL function (unit proofs) and bench: 1,666 per 1000 cycles |
| Notice to row write | at most 6 cycles | 3 cycles, fixed (bench, every run) | the same RTL and bench | the same RTL function and bench |
| Placed cells | about 50,000 (an estimate; the specification's size bar is 100,000) | 99,975 after routing at G = 5 (87,434 placed before the tree; specification, section 1.3) | 101,238 | 98,699 after routing (sign-off `placement`; 87,285 cells from synthesis) |
| Cell area | reported | 13,700 um2 | 13,984 um2 | 14,242 um2 |
| SRAMs | 3 a group | 15 at G = 5 | 15, each at its frozen place (`check-srams`) | 15, at release 1.0's places (floorplan taken from its database; `check-srams` after global routing, runs C4 and L3) |
| Utilization | 52% | 52.45% placed before the tree, 55.25% after routing (own check) | 55.88% after routing (own check) | 52.97% placed before the tree, 56.46% after routing (own check) |
| Die | fixed at RTL freeze | 486.00 x 97.20 um, 47,239 um2 | the same (sign-off `frozen`) | the same outline |
| SLVT share | at most 32% of cells | 13.78% (own check) | 13.64% (own check) | 14.15% (own check) |
| Banned cells of the kit update | none | 13,787 (the original kit allows them) | none among 101,253 instances (`check-banned`) | none among 98,714 instances (`check-banned`) |
| Layers | signals M1 to M7, supply M8 and M9 | sign-off `routing` passes, 0 router markers; supply M5 to M9, pins on M9 | the same | sign-off `routing` passes, 0 router markers |
| DRC | no marker beyond a stock block's | 0 markers of non-stock rules in each of 8 sign-off drc runs (the default draw and seeds 1 to 7, run C2), each on the share of the die that the command draws | 0 markers of non-stock rules in the release run's draw and seeds 1 and 2 (run C2), each on the share of the die that the command draws | 0 markers of non-stock rules in the run's draw, on the share of the die that the command draws |
| LVS | every pin on its net | passes, SRAMs as black boxes | passes, SRAMs as black boxes | passes, SRAMs as black boxes |
| Exceptions | each with its reason, none wider | 11 over 316 of 67,178 endpoints | the same | 11 over 316 of 67,360 endpoints |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches, no exclusion | the same RTL and bench | 100% lines, 99.66% branches, no exclusion |
| Mutants | sign-off bars | 27 of 30, 19 of 20 control | 27 of 30, 19 of 20 control | 26 of 30, 19 of 20 control |
| Hand-off views | black box against flat timing | within 7.3 ps on every port group at SS (runs/reports/p9_views_check.txt) | within 4.1 ps (runs/reports/k1_views_check.txt) | within 3.6 ps (runs/reports/l2_own_checks.txt) |

## What is closed and what is open

Closed, by the sign-off runs of P9, K1 and C1 and the own checks:
- Rebuild: run C1 rebuilt both levels from a clean clone with `make gds`
  and `make signoff`, repeated the databases, DEF and netlists of P9 and K1
  byte for byte, and passed sign-off at both levels with every own check
  passing. Run C2 repeated the same files from an empty build folder
  (runs/c1_rebuild.rst).
- GDS checksums: the GDS is streamed with zero header dates, so a rebuild
  repeats its bytes. `make gds-compare` finds the shapes of each level's
  GDS equal to a time-stamped stream of the same DEF (strmcmp) and a second
  stream equal byte for byte (runs/reports/c2_gds_compare.txt).
- Power grid: M7 straps carry the step from M6 to M8, M5 and M6 straps are
  denser, M8 and M9 straps sit at 10.8 um, and every M9 strap is a pin along
  its whole length (specification, section 12).
- Scan: every chain ends on the plain-reset register nearest its port,
  chosen at stitching. The four-state run of each final netlist finds every
  `scan_out` bit known after reset, and the shift run passes all 16 chains.
- Electrical: the ECOs repair against a design-wide slew limit 20% under
  the cells' own, and no slew or capacitance miss remains at any corner of
  either level.
- Margins: setup +49.9 ps (P9) and +29.2 ps (K1) at SS (+20 needed), hold
  +8.3 ps and +9.1 ps at FF, +16.6 ps and +16.8 ps at TT (+5 needed), in
  both modes.
- Kit update: the updated kit is made by `make kit` from the installed kit
  and tested against it (70 checks, self-test on a damaged copy). Release
  1.0 holds no banned cell, keeps every SRAM and pin in place, and changes
  the clock tree only by resizing 8 dummy loads. Legalization moved four of
  them 0.108 um in x and one 1.89 um north, and flipped one in place
  (runs/reports/k1_clock_changes.txt).
- Both levels' hand-off views are made by `make views` and `make views-eco`
  from their databases, and sign-off's rebuilt check holds the committed
  text views to a fresh build. The black-box tests pass within 7.3 ps (P9)
  and 4.1 ps (K1) of flat timing.
- Hold through the kit ECO's reroute: the repair ended at +12.0 ps at FF
  and the reroute left -5.0 ps. On the 50 worst endpoints the data paths
  stayed as they were and the capture clocks arrived 10 ps later, because
  the router redrew 62 of the 1,967 clock nets (8 torn for a resized dummy
  load, 54 with their pins unchanged) and coupling from the rerouted
  signal wires added 0.5% to the others (`make hold-trace`, K1 record,
  section 6). The kit fix stage repairs hold on the rerouted clock wires,
  so the kit ECO stage is not changed.
- Governor grants: `make governor-grant` proves, with every governor input
  free, that a group is granted only while a request of it is owed, which
  the idle-gating proof assumes. Mutant 94 is proved equivalent by `make
  mutant-94`, under the limit of two open requests a group, which is proved
  on the row issue (verification record, section 3).

Open:
- Release 1.1 is signed off and released (section above), and its own
  checks pass on run L2's final database (runs/reports/l2_own_checks.txt),
  but for the SRAM-place check of the final DEFs, which reads release
  1.0.1's final DEF. Both builds were lost when the machine was replaced
  during run C3's kit fix stage. On the new machine a detailed route takes
  about three hours, so release 1.0 (route, ECO, kit ECO and kit fix) and
  release 1.1 (route and repair) cannot both be rebuilt in one working
  session, one routing stage at a time. The check ran instead on the DEFs
  after global routing (runs C4 and L3) and passed. `make signoff` over all
  three levels was never run as one command: each level's sign-off ran on
  its own (C2's release runs, L2's `--record` and `--release`).
- Release 1.1's clock tree is deeper than release 1.0's: clk_core's mean
  insertion at SS is 532.6 ps against 469.3 ps (K1), since each gate adds
  a level to its branch (run L1 record, section 3). A shallower tree, which
  would save clock power too, was not tried, since both power goals were
  met with 4.6 and 4.8 mW to spare. The chip's clock balancing has to allow
  for the later arrival.
- The ECO and fix stages of release 1.0's flow judge hold at TT and FF only
  and choose the port budgets' reference register before reading the
  wires. Release 1.0 passes sign-off at SS (+27.7 ps hold), so its stage
  scripts stay as they are, but a new level built with them alone can miss
  hold at SS. The low-power level uses its own global-route and repair
  stages, which do both (run L2).
- The mutant draw on release 1.1's RTL leaves five survivors, and the bars
  are met with none to spare (26 of 30). The locked bench cannot be changed,
  so each has an own check or a reason instead:
  - 15 (a gate's clock inverted): `make lp-gate-clocks`, whose self-test
    applies exactly this change and fails on that gate.
  - 19 (a group FIFO entry gate's `SE` stuck at 1): `make lp-test-enable`
    proves `SE` equal to `scan_en | test_mode` on every gate, which this
    change breaks. Its self-test ties a gate's `SE` low, so this exact change
    was not run.
  - 21 (the reorder buffer's `active` held high): it only keeps its group's
    gate open. `make lp-gate-idle` proves on the level's RTL that the gated
    and free-running group clocks agree in every cycle the gate closes, so
    keeping it open changes no output, as `make gate-idle` showed for
    release 1.0's survivors 19 and 23.
  - 29 (the governor's used decode of group 0 held high): the idle use
    port names table 0, so the change drains a token from table 0 in every
    cycle and table 0's requests then get no grant. The bench's token checks
    are upper bounds, so fewer grants pass them. `make mutant-29` proves on
    the frozen governor that a lone request is granted two cycles later
    (bounded to 8 cycles from reset), and shows the changed copy failing
    that (runs/reports/l1_mutant_29.txt). Its self-test shows a harness that
    expects the grant a cycle early failing, and one that never asks for
    table 0 letting the change survive.
  - 95 (`count == 2'd2` held at 1 in queue 2's second-entry load): the same
    change as release 1.0's mutant 94, which `make mutant-94` proves changes
    no grant under the two-open-requests limit.
- DRC over the whole die: each sign-off drc run checks the share of the die
  that the command draws (98 of its 490 windows), and its reports do not name
  them. Eight runs on the original level (the default draw and seeds 1 to 7,
  run C2) and three on release 1.0 (the release run's and seeds 1 and 2)
  found no marker of a rule that stock blocks do not break
  (runs/c1_rebuild.rst, section 4).
- Mutants 18, 19 and 23 (all) survive the sign-off mutant check. 19 and 23
  change no output (`make gate-idle`). Mutant 18 cannot be killed by the
  bench, because it shows only through the scan chains, which the RTL does
  not hold, and the bench may use only the ports. `make test-enable` shows
  it on the RTL (group 0's SE pin stays low in test mode) and `make
  scan-shift-test-enable` on the netlist (group 0's chains fail to shift),
  but neither counts in the sign-off mutant check.
- Some figures of the targets table were read from the sign-off runs'
  reports of P9 and K1, which were not kept. Run C2's release runs repeat
  the port skew at SS (44.7 and 45.7 ps), the clock slew (40.0 and
  44.1 ps), the larger rail's drop (0.73% at both levels) and the coverage
  (100% of lines, 99.7% of branches) in an excerpt of their reports
  (runs/reports/c2_signoff_figures.txt, made by `flow/signoff_figures.py`).
  The port skew at TT and FF, the drop of each rail and the worst slew are
  held by no committed excerpt. The K1 figures of its own checks are held by
  run C2's excerpt (runs/reports/c2_own_checks_eco.txt).
- The kit ECO reroutes every signal net but the clock nets from the guides,
  since routing only the changed nets among the old wires failed in runs
  P5, P6 and P8, and the router still redraws some clock nets in its repair
  passes.

## Running it

The tools needed are the machine's `signoff` command (the project's
sign-off), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and, for `make
model`, Debian's rumur. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off function checks with coverage and mutants on the original RTL and on the low-power level's, flow through placement, early sign-off, floorplan check |
| `make sim` | testbench runs on the RTL (`make sim-long` adds the count saturation run) |
| `make model` | Rumur protocol models (outside CI, about 8 minutes) |
| `make gds` | every level from synthesis, one stage at a time: the original level's routed, filled GDS (`build/flow/6_final.gds`, 2.5 to 3.5 hours at 8 threads), the ECO release on the updated kit (`build/flow/7_final.gds`, about 2 hours more) and the low-power level (`build/lp/flow/6_final.gds`, about 3 hours more). The Makefile is `.NOTPARALLEL`, so even `make -j` runs one stage at a time and never two detailed routes side by side |
| `make signoff` | for each of the three levels in turn, its views, its own checks and every sign-off check on its routed design (`signoff-original`, `signoff-eco`, `signoff-lp` for one level) |
| `make signoff-record` | as `make signoff`, and renews the levels' rows of runs/signoff.csv |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make pin-order` | writes the north-edge pin-order file doc/north_pins.csv |
| `make picture-routed` | draws doc/images/routed.png from the GDS |
| `make ir` | the flow's own static drop analysis on the placed design (`IR_POWER` may name a sign-off power table) |
| `make reports` | clock insertion and skew by branch, exceptions, cells by unit, unit and density pictures |
| `make worst-paths WORST_RUN=P6` | the five worst setup and hold paths of a sign-off run's timing reports into runs/reports |
| `make views`, `make views-check` | hand-off views of the original release under build/views and the black-box timing test (`make views-commit` copies the text views to views/) |
| `make kit`, `make check-kit` | the updated kit under build/kit and its test against the installed kit |
| `make kit-sta-all` | timing of a routed database on the updated kit at SS, TT and FF |
| `make kit-gds` | the ECO release from the frozen routed database: banned cells replaced, repair, route, fill, GDS |
| `make signoff-eco` | the ECO release's views, own checks and sign-off (`signoff/levuka_tue_eco.toml`) |
| `make views-eco`, `make views-eco-check` | hand-off views of the ECO release and their black-box test (`make views-eco-commit` copies the text views) |
| `make gate-idle` | the proof that each bank group's clock gate closes only on idle cycles (about 7 minutes), `gate-idle-selftest` its self-test |
| `make governor-grant`, `make mutant-94`, `make mutant-29`, `make test-enable` | the proofs that the governor grants only owed requests, that mutant 94 changes no grant, that a lone request is granted two cycles later (which kills mutant 29), and that every group's clock-gate test enable follows `scan_en` and `test_mode` (each with `-selftest`) |
| `make scan-shift-test-enable` | the scan shift run on a netlist whose group 0 clock gate lost its test enable, which must fail on that group's chains |
| `make gds-compare` | each release's GDS against a time-stamped stream of its DEF (strmcmp) and against a second stream (bytes), `gds-compare-selftest` its self-test |
| `make hold-trace TRACE_RUN=C2` | the 50 worst hold endpoints at FF after the kit ECO's reroute, timed again on the parasitics that its repair read, and the clock nets that the reroute redrew |
| `make kit-cell-changes` | the cells that the kit ECO added, removed and resized, by master |
| `make kit-clock-changes`, `make clock-report-eco`, `make picture-routed-eco` | the ECO's clock-tree changes, the ECO release's clock insertion at SS and FF, its layout picture |
| `make lp` | the low-power level from synthesis on the updated kit to its GDS (`build/lp/flow/6_final.gds`); `lp-synth` to `lp-final` for one stage |
| `make lp-power-estimate LP_ESTIMATE_STAGE=4_cts` | the workload power of a stage database of the low-power level before routing, wires estimated from placement |
| `make signoff-lp`, `make signoff-lp-record` | the low-power level's views, own checks and sign-off (`signoff/levuka_tue_lp.toml`) |
| `make lp-equivalence`, `make lp-gate-idle`, `make lp-test-enable`, `make lp-gate-clocks` | the proofs that each changed unit equals its frozen version from reset, that each group gate closes only in idle cycles, that every gate's `SE` follows `scan_en` and `test_mode`, and that every gate is clocked through wires alone (each with `-selftest`) |
| `make lp-chain-links LINKS_RUN=L1` | scan links between registers behind different clock gates |
| `make views-lp`, `make views-lp-check`, `make picture-routed-lp` | hand-off views of the low-power level and their black-box test, its layout picture |

`make signoff` runs these own checks on the original level: the scan shift
simulation through all 16 chains and the four-state reset simulation on the
final netlist (Icarus), the layout checks (utilization as the plan defines
it, die aspect, SLVT share, pin sides, north-edge bank order and the
committed pin order), the black-box timing test of the views, the
idle-gating, governor-grant, mutant 94 and test-enable proofs, each with its
self-test on a damaged copy, and the shift run without group 0's test
enable, which must fail. On the ECO release it runs the kit update
test, the banned-cell and SRAM-place checks with their self-tests, the
layout checks, the two simulations on the ECO netlist and the views' test.
On the low-power level it runs the level's four proofs with their
self-tests, the kit update test, the banned-cell check on its final netlist,
the SRAM-place and pin check against release 1.0's DEF, the layout checks,
the two simulations with the scan shift self-test on its netlist and chains,
and the views' test.
The SDC sets no clock-path slew limit, so no own clock-slew script is run;
the sign-off `clocks` check judges the kit's 60 ps.

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes, and an edit of `flow/settings.tcl` reruns them all.

The detailed routes of the route, ECO, kit ECO and kit fix stages each take
up to about 42 GB (run C2's peaks are in runs/c1_rebuild.rst). On a machine
of 47 GB no routing stage may run beside a sign-off run or another routing
stage, or the kernel stops one of them for lack of memory (run C1 lost its
kit fix stage so). `make signoff` runs the levels one after the other and
starts no layout stage. Two release runs side by side with the views and
drc draws of run C2 reached 44 GB.
