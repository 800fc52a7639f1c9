source flow/setup.tcl
source flow/stages.tcl
set corner $::env(HANDOFF_CORNER)
set cell_lib [dict get {ss_100C_1v60 ss_100C_1v60 tt_025C_1v80 tt_025C_1v80 ff_n40C_1v95 ff_n40C_1v95} $corner]
set ::env(SIGNOFF_ROLE) [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]

# one corner a session, or the fast view takes the slow clock-to-output
read_liberty $longlife/lib/sky130_fd_sc_hd__$cell_lib.lib
read_liberty $longlife/lib/${combiner_master}_TT_1p8V_25C.lib
read_liberty $longlife/lib/${bank_master}_TT_1p8V_25C.lib
read_db $build/6_final.odb
set ::clock_tree_built 1

# set_driving_cell would be counted into every arc of the model
read_sdc $build/handoff/func_views.sdc
read_flat_spef $build/6_final_$corner.spef
write_timing_model -library_name nakhodka_drm_$corner -cell_name nakhodka_drm $build/handoff/nakhodka_drm_$corner.lib
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $build/handoff/nakhodka_drm.lef
    write_sdc $build/handoff/nakhodka_drm.sdc
}
puts "handoff: $corner views in $build/handoff"
