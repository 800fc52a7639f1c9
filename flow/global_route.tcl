source flow/setup.tcl
source flow/stages.tcl
source flow/eco_wires.tcl
open_timed_stage 4_4_trunk
set block [ord::get_db_block]
global_route_settings

# global route, the antenna repair, and the global route again in full
hold_trunk
# The fixed trunk's jogs and stacks on met1 to met3 and its keep-outs on met4
# left 35 gcells of overflow among the gain table's clock gates in the first
# global route (trunk_26), where route_25 had none, so the global routes
# carry on over congestion and the detailed router clears what is left.
if {[trunk_prerouted]} { add_trunk_keepouts }
global_route -congestion_report_file $build/5_route_congestion_first.rpt -verbose -allow_congestion

# Antennas are repaired by diodes only, with margin for the SRAM inputs that
# their LEF copies describe. Jumpers are left out because a jumper over a
# met4 wire is drawn on met5. Two rounds only, because from the third round
# on the reroute after each round took 19 minutes and more in the crowded
# gain table (route_11). The route stage repairs what is left in rounds of
# its own.
#
# Over the trunk's congestion the repair's reroute of the nets that its
# diodes moved spent over 20 minutes in the maze router's overflow passes
# (trunk_26), so those passes are held to ten and the repair carries on over
# congestion as well.
grt::set_congestion_iterations 10
repair_antennas_off_trunk sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30 -diode_only -allow_congestion

# The antenna repair's incremental route reroutes every net of a cell that
# its diodes moved, in a gain table already full, and in route_19 it sent
# 172 of the 696 leaf clock nets round longer paths (clock_gated_28_2 from
# 310.5 to 841.8 um, 160 ps at tt at sign-off) and data nets round detours
# that the repair before it had not seen (8 pins over the slew limit at
# sign-off). The global route after it routes every net again together.
global_route -congestion_report_file $build/5_route_congestion.rpt -verbose -allow_congestion -congestion_iterations 50
report_met5_guides

# Repair with the global route's parasitics. Its estimate covers the
# pre-routed trunk as well, if not at the rule's width. Reading the trunk's
# own extraction over it was tried and dropped, because read_spef takes
# away the estimate of every other net (a data net's wire capacitance
# went from 11.4 fF to none).
estimate_parasitics -global_routing
report_stage 5_1_global_route

# The SRAM input drivers are held FIRM beside their pins, so a driver that
# the repair resizes would not be legalized (route_26 stopped on three of them
# at the placement check). They are released to the detailed placement and
# held again after it.
set sram_drivers {}
foreach inst [$block getInsts] {
    if {[string match sram_input_*_buffer [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend sram_drivers $inst [[$inst getMaster] getName] [$inst getLocation]
    }
}
repair_design -slew_margin 50 -cap_margin 20
repair_timing -setup -skip_buffer_removal -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
global_route -start_incremental
detailed_placement
set resized 0
set moved 0
foreach {inst master location} $sram_drivers {
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[$inst getLocation] ne $location} { incr moved }
}
puts "global route: [expr {[llength $sram_drivers] / 3}] SRAM input drivers, $resized resized and $moved moved by the repair"

global_route -end_incremental -congestion_report_file $build/5_route_congestion_repaired.rpt
report_met5_guides
estimate_parasitics -global_routing
report_stage 5_2_global_route_repaired

check_placement -verbose
check_antennas -report_file $build/5_1_grt_antennas.rpt
trunk_rule_back
remove_trunk_keepouts
check_trunk_diodes
save_stage 5_1_grt
