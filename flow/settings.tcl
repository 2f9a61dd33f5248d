# ----------------------------------------------------------------------------
# settings.tcl: flow settings shared by every stage
# ----------------------------------------------------------------------------

# ============================================================================
# Kit
# ============================================================================

set platform        $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform/lib/NLDM
set tech_lef        $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters    {fakeram_256x128 fakeram_256x64 fakeram7_64x21}
set rc_script       $platform/setRC.tcl
set rcx_rules       $platform/rcx_patterns.rules
set lyt_file        $platform/KLayout/asap7.lyt
set cell_gds        [list $platform/gds/asap7sc7p5t_28_L_220121a.gds \
                          $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set site            asap7sc7p5t

# Flops, clock gates and clock buffers are LVT and SLVT serves logic only,
# so the SLVT sequential library is never read.
proc cell_libs {corner} {
    global lib_dir
    set releases {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120 SEQ 220123}
    set libs {}
    foreach vt {LVT SLVT} {
        dict for {group release} $releases {
            if {$group eq "SEQ" && $vt ne "LVT"} continue
            set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.$suffix
        }
    }
    return $libs
}

# The macros have a typical view only, read at every corner.
set macro_libs      {}
set macro_lefs      {}
foreach master $sram_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $platform/lef/$master.lef
}

# ============================================================================
# Design
# ============================================================================

set top             levuka_tue
set core_period     1176.5
set func_sdc        constraints/func.sdc
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DHL* DLL*
                     DFFASRHQN*}

# ============================================================================
# Synthesis
# ============================================================================

set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set pass_buffer     {BUFx2_ASAP7_75t_L A Y}
set abc_driver      BUFx2_ASAP7_75t_L
set abc_load        3.898
set slvt_limit_pct  32.0

# ============================================================================
# Floorplan
# ============================================================================

set utilization     52.0
set die_aspect      5.0
set core_margin     2.16
set min_core_height 90.0
set sram_halo       2.0
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25
set row_min_width   14.0

# Placed standard-cell area (scan flops, taps, port and repair buffers) over
# the synthesized area, from the placed trial; sizes the outline until freeze.
set placed_growth   1.14

set pin_layer_ns    M5
set pin_layer_we    M4
set pin_pitch_ns    0.144

# ============================================================================
# Power grid
# ============================================================================

# The chip lands on every M9 strap, so each is a supply pin along its whole
# length. M7 straps carry the step from M6 to M8, so that no via stack needs
# an M6 pad wider than the deck's 640 nm. Wide M8 and M9 straps keep 1 um
# apart, the deck's spacing for edges of 1 um and longer.
set rail_width      0.018
set rail_pitch      0.54
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        1.62
set m5_offset       0.3
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        2.7
set m6_offset       0.513
set m7_width        0.416
set m7_spacing      0.224
set m7_pitch        2.7
set m7_offset       1.6
set m8_width        1.6
set m8_spacing      1.2
set m8_pitch        10.8
set m8_offset       2.0
set m9_width        1.6
set m9_spacing      1.2
set m9_pitch        10.8
set m9_offset       4.0
set sram_m5_width   0.12
set sram_m5_pitch   2.16
set tag_m5_pitch    1.08
set row_srams       {fakeram_256x128 fakeram_256x64}
set tag_srams       {fakeram7_64x21}
set via_m6_m7_pitch 0.078
set via_m7_m8_pitch 0.078
set via_m8_m9_pitch 0.114

# Sheet resistance in ohms a square (the kit's RC per micron at minimum
# width) and resistance a cut, for the flow's own drop analysis. The kit
# gives M8 and M9 none, so they take M7's.
set sheet_ohms      {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380
                     M7 0.401 M8 0.401 M9 0.401}
set cut_ohms        {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2
                     V8 6.3}
set sram_power_mw   {fakeram_256x128 4.0 fakeram_256x64 2.5 fakeram7_64x21 1.0}
set ir_target_pct   1.5

# ============================================================================
# Placement
# ============================================================================

set place_density   0.62
set min_signal      M2
set max_signal      M7
set min_clock       M4
set max_clock       M7
set supply_layers   {M8 M9}

# ============================================================================
# Clock tree
# ============================================================================

# Worst clock-net slew at SS after the tree, on placement parasitics. The
# kit's limit is 60 ps at the typical corner, which reads within 5% of SS on
# these wire-bound nets.
set clock_slew_target 55.0

# Repair margins in ps after the tree, on placement estimates. Extracted
# wires moved fast-corner hold by up to 22 ps against them.
set cts_setup_margin    0.0
set cts_hold_margin     10.0

# ============================================================================
# Global route
# ============================================================================

set groute_setup_margin 10.0
set groute_hold_margin  10.0

# ============================================================================
# Detailed route
# ============================================================================

set route_end_iteration 64

# ============================================================================
# Routed-design ECO
# ============================================================================

# Sign-off margins in ps. Setup keeps room for the kit update's added wire
# capacitance, and hold covers the 4 to 6 ps that a block loses in the
# chip's flat timing. The repair aims above them, because routing the new
# cells moves their own paths by a few ps.
set signoff_setup_margin 20.0
set signoff_hold_margin  5.0
set eco_setup_margin     25.0
set eco_hold_margin      12.0

# Margins of the repair after the ECO, on the parasitics of its reroute.
# That repair routes only the nets that it changes, so its paths move by
# less than the 3.4 to 3.6 ps that a full reroute took from hold in runs P5
# and P6; it aims 4 ps above the sign-off margins.
set fix_setup_margin     24.0
set fix_hold_margin      9.0

# Slew and capacitance margins of the ECO's repair, in percent of the
# limits. The repair judges the wires of the route before it, and the full
# reroute that follows drew a 59-load register-bank net longer, 4.6% over
# the slew limit in run P5. In run P6 one 112-load net read 305.8 ps at SS
# before the ECO and 349.6 ps at FF after it, 14% more. repair_design judges
# load slews at SS alone and without its -slew_margin, so the ECO repairs
# against a design-wide limit of kit_max_slew less the margin.
set eco_slew_margin      20
set eco_cap_margin       10

# The standard cells' max_transition in the kit's Liberty, at every corner
# and in the updated kit too, in ps
set kit_max_slew         320.0

set fill_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
