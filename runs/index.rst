.. ----------------------------------------------------------------------------
.. index.rst: table of implementation runs
.. ----------------------------------------------------------------------------

####################
Levuka-TUE run table
####################

Every run of the flow that reached a stage is listed below. WNS and TNS are
setup at the SS corner in the func mode, hold is at the FF corner, both
before clock tree synthesis where the stage is placement. Area is the
standard-cell area without taps. Overflow and DRC counts stay empty until a
run reaches global and detailed routing. DRC is the router's marker count
after detailed routing, and for P4 also the sign-off deck's count of rules
that stock blocks do not break. A stage that failed is named with the cause.

.. list-table::
   :header-rows: 1

   * - Run
     - G
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 6
     - placement
     - 99,234
     - +79.3
     - 0
     - -13.2
     - n/a
     - n/a
     - 14,194
     - p1_first_trial.rst
   * - P2
     - 5
     - placement
     - 87,336
     - +64.8
     - 0
     - -12.8
     - n/a
     - n/a
     - 12,434
     - p2_group_count.rst
   * - P3
     - 5
     - global route
     - 93,362
     - +15.7
     - 0
     - +5.2
     - 0
     - n/a
     - 13,163
     - p3_clock_tree.rst
   * - R3
     - 5
     - detailed route of the P3 database (trial, 4 threads)
     - 93,362
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router markers after 7 passes, 91 min
     - 13,163
     - p4_first_layout.rst
   * - P4a
     - 5
     - placement failed: 15 scan input buffers found no site in the clk_reg fence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - p4_first_layout.rst
   * - P4b
     - 5
     - clock tree failed: 9,724 hold buffers on scan links across clock-gate branches, 12 not legal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - p4_first_layout.rst
   * - P4c
     - 5
     - clock tree failed: 6,443 hold buffers with chains on one branch each, legalization failed at the default window
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - p4_first_layout.rst
   * - P4
     - 5
     - sign-off: detailed route, ECO, GDS, full sign-off run
     - 95,705
     - +32.4
     - 0
     - -2.1
     - 0
     - 0 router markers; 184 deck markers in 2 supply-via rules
     - 13,354
     - p4_first_layout.rst
   * - P5
     - 5
     - final database; partial sign-off runs
     - 99,778
     - +46.5
     - 0
     - +8.6
     - 0
     - 0 router markers; deck not run
     - 13,652
     - p5_closure.rst
   * - E0
     - 5
     - P5 final database timed on the updated kit
     - 99,778
     - +26.8
     - 0
     - +8.7
     - n/a
     - n/a
     - 13,652
     - e0_kit_timing.rst
   * - P6
     - 5
     - ECO of the P5 route with a slew margin; partial sign-off: 29 pins of one net over the slew limit at FF; fix stage stopped on DRT-1231
     - 99,787
     - +32.6
     - 0
     - +8.4
     - 0
     - 0 router markers
     - n/a
     - p7_closure.rst
   * - P7
     - 5
     - ECO of the P5 route against a 256 ps design slew limit, fix stage (nothing to repair), final database, full sign-off run
     - 99,986
     - +48.5
     - 0
     - +0.9
     - 0
     - 0 router markers
     - 13,691
     - p7_closure.rst
   * - P8
     - 5
     - rebuild from an empty build folder to route (repeats P5), ECO with kept clock wires; fix stage failed with 229 router markers after a timing repair routed among the old wires
     - 99,986
     - +51.6
     - 0
     - +1.3
     - 0
     - 0 router markers after the ECO, 229 after the fix stage
     - n/a
     - p8_closure.rst
   * - P9
     - 5
     - ECO of the P8 route with placement estimates under the extraction, fix stage (nothing to repair), final database, full sign-off run: SIGNOFF PASS; frozen
     - 99,975
     - +49.9
     - 0
     - +8.3
     - 0
     - 0 router markers
     - 13,700
     - p8_closure.rst
   * - E1
     - 5
     - frozen P9 database timed on the updated kit
     - 99,975
     - +37.7
     - 0
     - +8.1
     - n/a
     - n/a
     - 13,700
     - e1_kit_timing.rst
   * - K1
     - 5
     - kit update's ECO of the frozen P9 database (13,787 banned cells replaced, full reroute), kit fix stage (52 hold buffers routed among the old wires), final database, sign-off on the updated kit: SIGNOFF PASS of levuka_tue_eco; release 1.0
     - 101,238
     - +29.2
     - 0
     - +9.1
     - 0
     - 0 router markers
     - 13,984
     - k1_kit_eco.rst
   * - C1
     - 5
     - clean-clone rebuild of both levels (make gds, make signoff): databases, DEF and netlists equal P9's and K1's, GDS differ in their header dates; SIGNOFF PASS of both levels
     - 99,975 and 101,238
     - +49.9 and +29.2
     - 0
     - +8.3 and +9.1
     - 0
     - 0 router markers
     - 13,700 and 13,984
     - c1_rebuild.rst
   * - C2
     - 5
     - rebuild of both levels from an empty build folder (make gds): databases, DEF and netlists equal P9's and K1's, GDS without header dates; own checks, views, drc draws and release runs (runs/c1_rebuild.rst)
     - 99,975 and 101,238
     - +49.9 and +29.2
     - 0
     - +8.3 and +9.1
     - 0
     - 0 router markers
     - 13,700 and 13,984
     - c1_rebuild.rst
   * - C3
     - 5
     - rebuild of release 1.0 from an empty build folder (make gds, then make kit-gds) at 8 threads: original level's database, DEF and netlist equal P9's and C2's, kit ECO markers equal K1's; cut during the kit fix stage when the machine was replaced, so no kit-level final files (runs/c1_rebuild.rst)
     - 99,975
     - +49.9
     - 0
     - +8.3
     - 0
     - 0 router markers
     - 13,700
     - c1_rebuild.rst
   * - C4
     - 5
     - original level rebuilt from an empty build folder on a new machine to global routing (make groute), figures equal to P5's global route; its DEF is release 1.0's side of run L3's SRAM-place check (runs/c1_rebuild.rst)
     - 
     - +11.7
     - 0
     - +6.7
     - 0
     - 
     - 
     - c1_rebuild.rst
   * - L1
     - 5
     - low-power level levuka_tue_lp on the updated kit (make lp): four clock-tree builds, detailed route, ECO and fix stages to 0 markers; sign-off of the fix-stage database: 28 checks pass, 91.12 mW (31.53 mW of cells), hold -6.7 ps at SS on one scan input (pending); hold stage started (runs/l1_low_power.rst)
     - 97,633
     - +24.8
     - 0
     - -6.7 (SS), +0.4 (TT), +1.6 (FF)
     - 0
     - 0 router markers
     - 14,037
     - l1_low_power.rst
   * - L2
     - 5
     - low-power level rebuilt from an empty build folder with its own global-route stage (SDC after the route's parasitics, aims 18/12 ps, slew 30% under the limit) and one repair after routing (621 hold buffers, 1,216 nets routed among the old wires in 48 min); hold stage found nothing under 5 ps; stages 3 h 05 min to GDS; SIGNOFF PASS of levuka_tue_lp (--record and --release): 91.38 mW (31.79 mW of cells), hold +12.1/+12.1/+8.7 ps at SS/TT/FF; own checks pass (runs/l2_low_power.rst)
     - 98,699
     - +25.2
     - 0
     - +8.7
     - 0
     - 0 router markers
     - 14,242
     - l2_low_power.rst
   * - L3
     - 5
     - low-power level rebuilt from an empty build folder on a new machine (make lp-gds): clock-tree, global-route and router figures equal L2's pass for pass (route 3 h 17 min against 1 h 21 min); SRAMs and pins at release 1.0's places after global and detailed routing; stopped in the repair stage by the session's end (runs/l3_low_power_rebuild.rst)
     - 104,036 (global route)
     - +16.6 (global route)
     - 0
     - +11.5 (global route)
     - 0
     - 0 router markers
     - 
     - l3_low_power_rebuild.rst
   * - S1
     - 5
     - every level to be rebuilt in one build folder and signed off by one make signoff; stopped in release 1.1's repair stage by the session's end, and the build folder was lost with the machine before the next session, so no stage finished (runs/s1_release_rebuild.rst)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - s1_release_rebuild.rst
   * - R1
     - 5
     - release 1.2 (register crossing repaired) from an empty build folder with release 1.1's stage scripts (make r12-gds); function checks, crossings and structure on the placed database and early checks pass; routed with 0 markers in 1 h 35 min; repair stage failed, its route stalled at 2,311 markers (cause not found) (runs/r1_register_crossing.rst)
     - 104,716 (global route)
     - +16.6 (global route)
     - 0
     - +11.7 (global route)
     - 0
     - 2,311 markers after repair (route: 0)
     - 
     - r1_register_crossing.rst
   * - P10
     - 5
     - the original level with the repaired register port and the scan multiplexer (commit e1d191e), make kit-gds at 8 threads; placement failed once on a buffer above the core in the clk_reg strip's columns (DPL-0036), fixed; routed with 0 markers, ECO stage rerouted with 0 markers, fix stage had nothing to repair, final database, full sign-off run with own checks: SIGNOFF PASS of levuka_tue (runs/p10_register_port.rst)
     - 96,661
     - +27.9
     - 0
     - +8.6
     - 0
     - 0 router markers
     - 13,449
     - p10_register_port.rst
   * - K2
     - 5
     - the kit update's ECO of P10's final database; 10,463 banned instances replaced, rerouted with 0 markers in 82 min; stopped before the kit fix stage (runs/k2_kit_eco.rst)
     - 103,839
     - +16.8 (kit ECO stage)
     - 0
     - +3.7 (kit ECO stage)
     - 0
     - 0 router markers
     - 
     - k2_kit_eco.rst
   * - L4
     - 5
     - the low-power level with the repaired register port and the scan multiplexer (commit e1d191e), make lp-groute at 7 threads beside P10; function checks, own checks without layout, crossings and structure on the placed database and the early check pass; stopped after global routing, since no route may run beside another (runs/l4_register_port.rst)
     - 103,557 (global route)
     - +15.6 (global route)
     - 0
     - +0.5 (global route)
     - 0
     - 
     - 
     - l4_register_port.rst
   * - P11
     - 5
     - the original level of release 1.2 rebuilt from an empty build folder at 8 threads (make groute) after P10's machine was replaced; every figure to global route equals P10's; build folder lost with the next machine before the detailed route (runs/p11_rebuild.rst)
     - 94,729 (clock tree)
     - +10.8 (global route)
     - 0
     - +9.3 (global route)
     - 0
     - 
     - 
     - p11_rebuild.rst
   * - L5
     - 5
     - the low-power level of release 1.2 rebuilt from an empty build folder at 7 threads (make lp-groute, then make lp-gds); global route differs from L4's (hold +10.4 ps at FF against +0.5 ps); build folder lost with the machine during the first pass of the detailed route (runs/l5_register_port.rst)
     - 103,550 (global route)
     - +16.7 (global route)
     - 0
     - +10.4 (global route)
     - 0
     - 
     - 
     - l5_register_port.rst
   * - P12
     - 5
     - the original level of release 1.2 from an empty build folder at 8 threads (make final), on a machine at 2.0 GHz; every figure to global route equals P10's; routed with 0 markers in 2 h 28 min, P10's markers pass for pass; stopped before the ECO stage, which could not end with its sign-off run before the session had to land; router probes at 14 threads (same markers to 60% of the second pass, 1.5 to 1.9 times as fast) and with a smaller allocator (slower) (runs/p12_register_port.rst)
     - 94,729 (clock tree)
     - +10.8 (global route)
     - 0
     - +9.3 (global route)
     - 0
     - 0 router markers
     - 
     - p12_register_port.rst
   * - L6
     - 5
     - the low-power level of release 1.2 from an empty build folder at 7 threads (make lp-cts) beside P12; every figure to the clock tree equals L4's and L5's (runs/l6_register_port.rst)
     - 95,389 (clock tree)
     - +2.8 (clock tree)
     - 0
     - +5.3 (clock tree)
     - 
     - 
     - 
     - l6_register_port.rst
   * - P13
     - 5
     - the original level of release 1.2 from an empty build folder (commit 510cb7b), stages at 8 threads and the detailed router at 14, on a machine at 2.0 GHz; routed database, final database, GDS, netlist and DEF with P10's checksums; views equal to the committed ones; own checks pass (make -k -j4 own-checks) and the whole sign-off run with --record gives SIGNOFF PASS of levuka_tue; final database archived in archive/ (runs/p13_register_port.rst)
     - 96,661
     - +27.9
     - 0
     - +8.6
     - 0
     - 0 router markers
     - 13,449
     - p13_register_port.rst
   * - K3
     - 5
     - the ECO level of release 1.2 from the archived final database of run P13 (make kit-eco ORIGINAL_ARCHIVE=1, router at 14 threads); restore matched all three checksums; the kit ECO stage timed the start and made the edits of run K2 (10,463 banned instances replaced, 89 slew and 340 hold buffers, 19,410 nets torn); its reroute gave K2's markers in its first seven passes (29,698 to 11) and was not recorded to its end (runs/k3_kit_eco_archive.rst)
     - 
     - +14.9 (start)
     - 
     - +8.7 (start)
     - 
     - 
     - 
     - k3_kit_eco_archive.rst
