source flow/setup.tcl
source flow/stages.tcl
open_stage 4_4_trunk_grt
set block [ord::get_db_block]
set channel [open $build/trunk_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set guided 0
foreach name $names {
    if {[llength [[$block findNet $name] getGuides]] > 0} { incr guided }
}
puts "trunk: $guided of [llength $names] nets with guides"
set start [clock seconds]
set layers [expr {[info exists ::env(DRT_LAYERS)] ? $::env(DRT_LAYERS) : "met1-met5"}]
set extra [expr {[info exists ::env(DRT_ARGS)] ? $::env(DRT_ARGS) : ""}]
set iterations [expr {[info exists ::env(DRT_ITER)] ? $::env(DRT_ITER) : 20}]
set_routing_layers -signal $layers
detailed_route -output_drc $build/trunk_drc.rpt -verbose 1 -droute_end_iter $iterations {*}$extra
puts "trunk: detailed route [expr {[clock seconds] - $start}] s"
save_stage 4_4_trunk_routed
set wired 0
foreach name $names {
    if {[[$block findNet $name] getWire] ne "NULL"} { incr wired }
}
puts "trunk: $wired of [llength $names] nets wired"
check_antennas -report_file $build/trunk_antennas.rpt
