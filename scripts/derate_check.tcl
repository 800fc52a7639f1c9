# Derate check: the slack that a two-corner session of the flow reads against
# the slack of one session a corner, in which the SDC's derates follow the
# corner's role as in the sign-off. Analysis only; it changes nothing.
#
# DC_MODE      flow    both corners in one session as the flow's stages open
#                      them (open_corners, read_flow_constraints): the SDC for
#                      the slow role, and the fast corner's library copies
#                      scaled by the fast role's derates over the slow role's
#              sdc     both corners in one session with the plain libraries and
#                      the SDC's own derates, which take the slow role's, as
#                      the flow's stages did before the library copies
#              corner  one corner alone (DC_CORNER), its plain libraries and
#                      the SDC read with SIGNOFF_ROLE of its role
# DC_BUILD     a build folder (with flow/ and longlife/)
# DC_DB        the database's stage name, as flow/NAME.odb
# DC_SPEF      placement, or a pattern with % for the corner
#              (flow/6_final_%.spef)
# DC_OUT       the report: for each corner timed, worst setup and hold slack
#              and the slack of the 200 worst hold and setup endpoints
# DC_CORNER    with DC_MODE=corner: ss_100C_1v60 or ff_n40C_1v95
foreach name {DC_MODE DC_BUILD DC_DB DC_SPEF DC_OUT} {
    if {![info exists ::env($name)]} { error "derate check: $name is not set" }
}
set ::env(FLOW_BUILD) $::env(DC_BUILD)/flow
set ::env(LONGLIFE_DIR) $::env(DC_BUILD)/longlife
source flow/setup.tcl
source flow/stages.tcl
set roles {ss_100C_1v60 slow ff_n40C_1v95 fast}

if {$::env(DC_MODE) eq "flow"} {
    open_corners $::env(DC_DB)
    set corners {ss_100C_1v60 ff_n40C_1v95}
} elseif {$::env(DC_MODE) eq "sdc"} {
    define_corners ss_100C_1v60 ff_n40C_1v95
    foreach lib $::slow_libs { read_liberty -corner ss_100C_1v60 $lib }
    foreach lib $::fast_libs { read_liberty -corner ff_n40C_1v95 $lib }
    read_db $::build/$::env(DC_DB).odb
    set corners {ss_100C_1v60 ff_n40C_1v95}
} elseif {$::env(DC_MODE) eq "corner"} {
    set corner $::env(DC_CORNER)
    if {![dict exists $roles $corner]} { error "derate check: DC_CORNER $corner is not ss_100C_1v60 or ff_n40C_1v95" }
    set libs [expr {$corner eq "ss_100C_1v60" ? $::slow_libs : $::fast_libs}]
    define_corners $corner
    foreach lib $libs { read_liberty -corner $corner $lib }
    read_db $::build/$::env(DC_DB).odb
    set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
    set corners [list $corner]
} else {
    error "derate check: DC_MODE $::env(DC_MODE) is not flow, sdc or corner"
}
set ::clock_tree_built 1
read_flow_constraints
source $::platform_dir/setRC.tcl
if {$::env(DC_SPEF) eq "placement"} {
    estimate_parasitics -placement
} else {
    foreach corner $corners {
        set spef [string map [list % $corner] $::env(DC_BUILD)/$::env(DC_SPEF)]
        if {![file exists $spef]} { error "derate check: $spef is missing" }
        read_flat_spef -corner $corner $spef
    }
}

set channel [open $::env(DC_OUT) w]
foreach corner $corners {
    puts $channel "corner $corner setup [format %.4f [sta::worst_slack -corner $corner -max]] hold [format %.4f [sta::worst_slack -corner $corner -min]]"
    foreach {side count} {min 200 max 200} {
        foreach path [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
            puts $channel "$corner $side [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
        }
    }
}
close $channel
puts "derate check: $::env(DC_MODE) [exec head -[llength $corners] $::env(DC_OUT)]"
