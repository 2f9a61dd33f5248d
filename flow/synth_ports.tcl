# ----------------------------------------------------------------------------
# synth_ports.tcl: synthesized netlist with the RTL's bus ports
# ----------------------------------------------------------------------------

# Synthesis splits the buses into escaped bit names, which the floorplan and
# every later stage use. The sign-off simulations need the RTL's buses, so
# this copy of the netlist gets them back: the bit names lose their escapes
# here, and a second session, which reads the ports as buses, writes it.

source flow/settings.tcl

set out $::env(BUILD)/flow

if {$::env(PORTS_STEP) eq "rename"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $out/1_synth.v
    link_design $top

    set block [ord::get_db_block]
    foreach term [$block getBTerms] {
        set name [string map {\\ ""} [$term getName]]
        if {$name eq [$term getName]} continue
        set net [$term getNet]
        if {$net ne "NULL" && [$net getName] eq [$term getName]} {
            $net rename $name
        }
        $term rename $name
    }
    write_db $out/1_synth_ports.odb
} else {
    read_db $out/1_synth_ports.odb
    write_verilog $out/1_synth_bus.v
}
