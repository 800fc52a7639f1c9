source flow/setup.tcl
source flow/stages.tcl
open_stage 4_4_trunk_input
set block [ord::get_db_block]

# Each trunk input over the antenna ratio gets a diode beside it as a pin
# of its net. The diodes are trunk cells, locked and kept from every later
# repair.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] trunk_diode_*]]
set channel [open $build/4_4_trunk_antenna_pins.txt]
set pins [split [string trim [read $channel]] \n]
close $channel
set diodes {}
foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "trunk: no pin $name" }
    set inst [$iterm getInst]
    set diode [odb::dbInst_create $block $master trunk_diode_$count]
    incr count
    $diode setOrient [$inst getOrient]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    set net [$iterm getNet]
    $net setDoNotTouch 0
    [$diode findITerm DIODE] connect $net
    $net setDoNotTouch 1
    lappend diodes $diode
}
connect_supplies
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
foreach diode $diodes {
    $diode setPlacementStatus LOCKED
    $diode setDoNotTouch 1
}
puts "trunk: [llength $diodes] diodes added, $count on trunk nets"
save_stage 4_4_trunk_input
