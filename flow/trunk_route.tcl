source flow/setup.tcl
source flow/stages.tcl
open_stage 4_4_trunk_input
set block [ord::get_db_block]
set names [trunk_names]
set nets [lmap name $names {$block findNet $name}]
set rule [$block findNonDefaultRule clock_trunk]

# The global router reads a wire of the double rule as taking far more
# tracks than it does (GRT-0228, trunk_25), so the rule is off for it and the
# adjustment of 0.5 gives each trunk wire its two tracks on met4 and met5.
set_routing_layers -signal met4-met5 -clock met4-met5
set_global_routing_layer_adjustment met4 0.5
set_global_routing_layer_adjustment met5 0.5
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
detailed_route -output_drc $build/4_4_trunk_drc.rpt -verbose 1
set unwired [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unwired]} { error "trunk: [llength $unwired] nets without wiring: [lrange $unwired 0 9]" }
set channel [open $build/4_4_trunk_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "trunk: [llength $nets] nets wired, $violations routing violations"
if {$violations} { error "trunk: $violations routing violations (4_4_trunk_drc.rpt)" }

# Trunk inputs over the antenna ratio are listed for diodes of their own,
# placed by the next step, after which the trunk is routed again. The tool's
# repair after this detailed route crashed, on a block whose other nets have
# no route yet (addDirtyNet from updateDirtyPAData).
set count [check_antennas -report_file $build/4_4_trunk_antennas.rpt]
set pins {}
set channel [open $build/4_4_trunk_antennas.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [lsearch -exact $pins $pin] < 0} { lappend pins $pin }
}
close $channel
if {$count && ![llength $pins]} { error "trunk: $count nets over the antenna ratio, but no pin read from the report" }
set channel [open $build/4_4_trunk_antenna_pins.txt w]
foreach pin $pins { puts $channel $pin }
close $channel
puts "trunk: $count nets and [llength $pins] inputs over the antenna ratio"
save_stage 4_4_trunk_routed
