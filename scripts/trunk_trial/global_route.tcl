source flow/setup.tcl
source flow/stages.tcl
open_stage 4_3_trunk
set block [ord::get_db_block]
set channel [open $build/trunk_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
if {[info exists ::env(TRUNK_SUBSET)]} { set names $::env(TRUNK_SUBSET) }
puts "trunk: [llength $names] nets"

set pins 0
foreach name $names {
    set net [$block findNet $name]
    incr pins [llength [$net getITerms]]
}
puts "trunk: $pins instance pins on trunk nets"

# met5 straps cut over a region (x0 y0 x1 y1 in um)
if {[info exists ::env(TRUNK_FREE_MET5)]} { cut_met5_straps $::env(TRUNK_FREE_MET5) }

set_routing_layers -signal met4-met5 -clock met4-met5
if {[info exists ::env(TRUNK_ADJUST)]} {
    foreach {layer value} $::env(TRUNK_ADJUST) { set_global_routing_layer_adjustment $layer $value }
}
# The global router misreads the double rule's track use (GRT-0228 in the
# first trial), so the rule comes off for it and the layer adjustment gives
# the trunk's real share: two tracks a wire on met4 and on met5.
if {[info exists ::env(TRUNK_NO_NDR)]} {
    foreach name $names { [$block findNet $name] setNonDefaultRule NULL }
}
if {[info exists ::env(TRUNK_MACRO_MET4)]} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] -layer met4 -adjustment 1.0
    }
    puts "trunk: met4 over the macros closed to the global router"
}
# set_nets_to_route looks names up in the timer, which missed the 84
# escaped gated_clk names, so the nets are given from the database
foreach name $names { grt::add_net_to_route [$block findNet $name] }
set start [clock seconds]
global_route -congestion_report_file $build/trunk_congestion.rpt -verbose -allow_congestion
puts "trunk: global route [expr {[clock seconds] - $start}] s"
if {[info exists ::env(TRUNK_NO_NDR)]} {
    set rule [$block findNonDefaultRule clock_trunk]
    foreach name $names { [$block findNet $name] setNonDefaultRule $rule }
}
write_guides $build/trunk.guide
save_stage 4_4_trunk_grt
