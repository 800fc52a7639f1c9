source [file join [file dirname [info script]] layout.tcl]

set block [open_layout [setting CHECK_DB]]
set tech [ord::get_db_tech]
set signal_top [$tech findLayer met4]
set trunk_top [$tech findLayer met5]
set trunks [trunk_nets $block]
set failed 0

# layers by number, so that a via between met4 and met5 counts as above met4
set signal_top_number [$signal_top getNumber]
set trunk_top_number [$trunk_top getNumber]
set numbers {}
foreach layer [$tech getLayers] {
    dict set numbers [$layer getName] [$layer getNumber]
}

set signal_nets 0
set routed_nets 0
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        incr supply_nets
        continue
    }
    incr signal_nets
    set shapes [net_shapes $net]
    if {[llength $shapes]} { incr routed_nets }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set name [$net getName]
    set limit [expr {[dict exists $trunks $name] ? $trunk_top_number : $signal_top_number}]
    set above {}
    set layers {}
    foreach shape $shapes {
        set layer [lindex $shape 0]
        dict incr layers $layer
        if {[dict get $numbers $layer] > $limit} { dict incr above $layer }
    }
    if {[dict exists $trunks $name]} {
        set verdict [expr {[dict size $above] ? "fail" : "ok"}]
        set used [expr {[dict size $layers] ? [lsort [dict keys $layers]] : "no wires"}]
        puts "trunk $name $used $verdict"
    } elseif {[dict size $above]} {
        set verdict fail
        puts "net $name [$net getSigType] above met4: $above fail"
    } else {
        continue
    }
    if {$verdict eq "fail"} { incr failed }
}

puts "signal and clock nets $signal_nets, routed $routed_nets, trunk nets [dict size $trunks], supply nets $supply_nets not checked"
if {$routed_nets == 0} {
    puts "routed signal nets 0, the database is not routed fail"
    incr failed
}
finish $failed
