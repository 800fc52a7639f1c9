source flow/setup.tcl
source flow/stages.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set role [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
set ::env(SIGNOFF_ROLE) $role

# write_timing_model sets the SDC's derates aside, so the cell delays of this
# session come from Liberty copies that carry the derates of func.sdc for the
# corner's role (flow/derates.tcl), late for the max and early for the min
# analysis. Net derates are not carried.
set derates [sdc_derates constraints/func.sdc $role]
set derated $::env(HANDOFF_WORK)/derated_$corner
file mkdir $derated
foreach name [list sky130_fd_sc_hd__$corner ${combiner_master}_TT_1p8V_25C ${bank_master}_TT_1p8V_25C] {
    set lib $longlife/lib/$name.lib
    foreach {side min_max} {late -max early -min} {
        exec tclsh flow/derate_lib.tcl $lib $derated/${name}_$side.lib [lib_factor $derates $side $lib]
        read_liberty $min_max $derated/${name}_$side.lib
    }
}

# One corner a session, or the fast view takes the slow clock-to-output.
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# The views SDC has no set_driving_cell, which would be counted into every
# arc of the model.
read_sdc $::env(HANDOFF_VIEWS_SDC)
set_propagated_clock [all_clocks]
if {$::env(HANDOFF_SPEF) ne ""} {
    read_flat_spef $::env(HANDOFF_SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "handoff: $corner parasitics estimated from placement, no SPEF given"
}

write_timing_model -library_name nakhodka_drm_$corner -cell_name nakhodka_drm $out/nakhodka_drm_$corner.lib

if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $out/nakhodka_drm.lef
    write_verilog $out/nakhodka_drm.v
    write_verilog -include_pwr_gnd $out/nakhodka_drm_pg.v

    # spine band and ports for the pin check
    set block [ord::get_db_block]
    set south_bank [[find_macro $bank_master *u_bank0*] getBBox]
    set north_bank [[find_macro $bank_master *u_bank4*] getBBox]
    set channel [open $::env(HANDOFF_WORK)/floorplan.txt w]
    puts $channel "spine [microns [$south_bank yMax]] [microns [$north_bank yMin]]"

    # channels of the south row, where the south pins come in
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
        lappend edges [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
    }
    set left [microns [[$block getCoreArea] xMin]]
    foreach edge [lsort -real -index 0 $edges] {
        puts $channel "channel $left [lindex $edge 0]"
        set left [lindex $edge 1]
    }
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        puts $channel "port [$term getName] [$term getIoType]"
    }
    close $channel
}
puts "handoff: $corner views in $out"
