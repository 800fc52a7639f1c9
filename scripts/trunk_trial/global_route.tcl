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
if {[info exists ::env(TRUNK_FREE_MET5)]} {
    foreach {x0 y0 x1 y1} $::env(TRUNK_FREE_MET5) {}
    lassign [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] x0 y0 x1 y1
    set cut 0
    set vias 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                # The grid's met4 to met5 vias under a cut strap would keep
                # their met5 pads, which the trunk's wires then short or
                # crowd (trunk_26), so they go with the strap.
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    if {[[$via getTopLayer] getName] ne "met5"} continue
                    lassign [$box getViaXY] vx vy
                    if {$vx <= $x0 || $vx >= $x1 || $vy <= $y0 || $vy >= $y1} continue
                    odb::dbSBox_destroy $box
                    incr vias
                    continue
                }
                if {[[$box getTechLayer] getName] ne "met5"} continue
                if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
                set layer [$box getTechLayer]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] bx0 by0 bx1 by1 shape
                odb::dbSBox_destroy $box
                if {$bx0 < $x0} { odb::dbSBox_create $swire $layer $bx0 $by0 $x0 $by1 $shape }
                if {$bx1 > $x1} { odb::dbSBox_create $swire $layer $x1 $by0 $bx1 $by1 $shape }
                incr cut
            }
        }
    }
    puts "trunk: $cut met5 strap pieces cut and $vias grid vias to met5 removed over $::env(TRUNK_FREE_MET5)"
}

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
