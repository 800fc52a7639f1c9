source flow/setup.tcl
source flow/stages.tcl
source flow/eco_wires.tcl
open_stage 6_eco_routed
set block [ord::get_db_block]
set round $::env(ECO_ANTENNA_ROUND)
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the last repair's diodes are renamed before the router reads the design, as in eco.tcl
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
        $inst rename eco${round}_[$inst getName]
    }
}

# nets of the last repair
set channel [open $build/6_eco_antenna_nets.txt]
set route {}
while {[gets $channel line] >= 0} {
    if {[llength $line] != 1} { error "eco antennas: unparsed line in 6_eco_antenna_nets.txt: $line" }
    if {[$block findNet [lindex $line 0]] eq "NULL"} { error "eco antennas: no net [lindex $line 0]" }
    dict set route [lindex $line 0] 1
}
close $channel
file delete $build/6_eco_antenna_nets.txt
if {[dict size $route] == 0} { error "eco antennas: no net to route in round $round" }

hold_wires $route
if {[trunk_prerouted]} { add_trunk_keepouts }
if {[catch {detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1} message]} {
    error "eco antennas: detailed route after antenna repair stopped: $message"
}
remove_trunk_keepouts
release_wires
set channel [open $build/6_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
if {$violations} { error "eco antennas: detailed route left $violations violations beside held nets" }

set violations [check_antennas -report_file $build/6_eco_antennas.rpt]
puts "eco: antenna round $round, $violations nets over the ratio"
if {$violations && $round > 5} { error "eco: nets over the antenna ratio after five rounds" }
if {$violations} { repair_antennas_logged $round }
write_eco_nets $build/6_eco_nets.txt a
check_trunk_diodes
save_stage 6_eco_routed
