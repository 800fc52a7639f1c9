source flow/setup.tcl
source flow/stages.tcl
open_stage 4_3_trunk
set block [ord::get_db_block]
set names [trunk_names]
set nets [lmap name $names {$block findNet $name}]
set rule [$block findNonDefaultRule clock_trunk]

# trunk alone on met4 and met5
set_routing_layers -signal met4-met5 -clock met4-met5
set_global_routing_layer_adjustment met4 0.5
set_global_routing_layer_adjustment met5 0.5

# The global router reads a wire of the double rule as taking far more
# tracks than it does (GRT-0228, trunk_25), so the rule is off for it and the
# adjustment of 0.5 gives each trunk wire its two tracks on met4 and met5.
foreach net $nets { $net setNonDefaultRule NULL }

# The macros block nearly all of met4 over their area, and trunk wires
# guided over them were shorted with their obstructions (trunk_25, trial 1).
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \
        -layer met4 -adjustment 1.0
}

# set_nets_to_route looks names up in the timer, which misses the escaped
# gated_clk names, so the nets are given from the database
foreach net $nets { grt::add_net_to_route $net }
global_route -congestion_report_file $build/4_4_trunk_congestion.rpt -verbose -allow_congestion
foreach net $nets { $net setNonDefaultRule $rule }

# detailed route with the rule, every layer open for the pins' via stacks
set_routing_layers -signal met1-met5
detailed_route -output_drc $build/4_4_trunk_drc.rpt -verbose 1 -droute_end_iter 20
set unwired [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unwired]} { error "trunk: [llength $unwired] nets without wiring: [lrange $unwired 0 9]" }
set channel [open $build/4_4_trunk_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "trunk: [llength $nets] nets wired, $violations routing violations"
if {$violations} { error "trunk: $violations routing violations (4_4_trunk_drc.rpt)" }

# Trunk inputs over the antenna ratio get diodes on the trunk net itself,
# routed here with the trunk. The diodes become trunk cells, locked and
# kept from every later repair.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $build/4_4_trunk_antennas.rpt]} break
    foreach net $nets { $net setDoNotTouch 0 }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
    foreach net $nets { $net setDoNotTouch 1 }
    detailed_route -output_drc $build/4_4_trunk_drc.rpt -verbose 1 -droute_end_iter 20
}
if {[check_antennas -report_file $build/4_4_trunk_antennas.rpt]} {
    error "trunk: trunk nets over the antenna ratio after three rounds (4_4_trunk_antennas.rpt)"
}
set diodes 0
foreach net $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match *diode* [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        incr diodes
    }
}
puts "trunk: $diodes diodes on trunk nets"
set channel [open $build/trunk_diodes.txt w]
puts $channel $diodes
close $channel

save_stage 4_4_trunk_routed
