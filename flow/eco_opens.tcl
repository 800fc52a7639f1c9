source flow/setup.tcl
source flow/stages.tcl
open_corners 6_eco_routed
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The detailed router of the ECO also reroutes nets that the ECO did not
# touch, and in route_3 it left the spine net clock_spine_2 open. Each net
# that checks/spef_opens.py found open (lines 'open NET groups N' in the file
# that OPEN_NETS names) is taken up and routed again in a separate session,
# because run in the session that had extracted the block, this route left
# 1,011 met3 shapes under the minimum area.
set channel [open $::env(OPEN_NETS)]
set open {}
while {[gets $channel line] >= 0} {
    if {[regexp {^open (\S+) groups \d+$} $line -> name]} { lappend open $name }
}
close $channel
if {[llength $open] == 0} { error "eco opens: no open net listed in $::env(OPEN_NETS)" }
set left [trunk_left]

# The two clock ports' nets run side by side from the south edge at the
# trunk's double spacing, and a detailed route that rerouted one of them cut
# the other: in route_16, rounds alternated between pclk open and clk open.
# Routed again together, as in the route stage, both joined their ports.
# So when one trunk net of a port is open, every trunk net of a port is
# routed again.
set port_trunk {}
foreach name [dict keys $left] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { lappend port_trunk [$net getName] }
}
foreach name $open {
    if {[lsearch -exact $port_trunk $name] >= 0} {
        foreach other $port_trunk {
            if {[lsearch -exact $open $other] < 0} { lappend open $other }
        }
        break
    }
}
set trunk_open {}
foreach name $open {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco opens: no net $name in the database" }
    # A pre-routed trunk net is fixed wiring, and the router would give it
    # back on met1 to met4. A trunk net that the pre-route left to the
    # routers (trunk_left.txt) is routed again as the route stage routed it,
    # with its rule back for the detailed router: route_16's ECO left two
    # gate branches of that kind open (clock_gated_17 and clock_gated_35),
    # with no violation in its detailed router's report.
    if {[$net isDoNotTouch]} {
        if {![dict exists $left [$net getName]]} { error "eco opens: pre-routed trunk net $name is open" }
        lappend trunk_open $name
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco opens: [llength $open] nets routed again, [llength $trunk_open] of them trunk nets left to the routers: [lrange $open 0 9]"
hold_trunk
if {[trunk_prerouted]} { add_trunk_keepouts }
global_route -start_incremental
global_route -end_incremental
trunk_rule_back
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $build/6_eco_opens_drc.rpt -verbose 1
remove_trunk_keepouts
check_trunk_diodes
save_stage 6_eco_routed
