source [file join [file dirname [info script]] layout.tcl]

set block [open_layout [setting CHECK_DB]]
set report [setting CHECK_REPORT]
set tech [ord::get_db_tech]
set trunk_layers {met4 met5}
set trunks [trunk_nets $block]
if {[dict size $trunks] == 0} {
    fail "no net has the rule [setting CHECK_TRUNK_RULE clock_trunk] or is listed in CHECK_TRUNK_LIST"
}

# twice the minimum width and spacing of every layer that a trunk wire uses
set segments {}
dict for {name net} $trunks {
    foreach shape [net_shapes $net] {
        if {[lindex $shape 1] ne "via"} { lappend segments [list $name {*}$shape] }
    }
}
if {[llength $segments] == 0} { fail "none of the [dict size $trunks] trunk nets has a wire" }
set rules {}
foreach segment $segments {
    set layer [lindex $segment 1]
    if {[dict exists $rules $layer]} continue
    set tech_layer [$tech findLayer $layer]
    set width [$tech_layer getMinWidth]
    if {$width <= 0} { set width [$tech_layer getWidth] }
    set spacing [$tech_layer getSpacing]
    if {$width <= 0 || $spacing <= 0} { fail "no minimum width or spacing for $layer" }
    dict set rules $layer [list [expr {2 * $width}] [expr {2 * $spacing}]]
}

# neighbours are binned by 20 um, and only bins near a trunk wire are kept
set bin [expr {20 * [$tech getDbUnitsPerMicron]}]
proc bins {layer xl yl xh yh} {
    set keys {}
    for {set x [expr {$xl / $::bin}]} {$x <= $xh / $::bin} {incr x} {
        for {set y [expr {$yl / $::bin}]} {$y <= $yh / $::bin} {incr y} {
            lappend keys $layer,$x,$y
        }
    }
    return $keys
}
set wanted {}
foreach segment $segments {
    lassign $segment name layer kind xl yl xh yh
    set reach [lindex [dict get $rules $layer] 1]
    foreach key [bins $layer [expr {$xl - 2 * $reach}] [expr {$yl - 2 * $reach}] [expr {$xh + 2 * $reach}] [expr {$yh + 2 * $reach}]] {
        dict set wanted $key 1
    }
}
set neighbours {}
proc add_neighbour {owner layer xl yl xh yh} {
    if {![dict exists $::rules $layer]} return
    foreach key [bins $layer $xl $yl $xh $yh] {
        if {[dict exists $::wanted $key]} { dict lappend ::neighbours $key [list $owner $xl $yl $xh $yh] }
    }
}

# wires, vias and pins of every net
foreach net [$block getNets] {
    set owner [$net getName]
    foreach shape [net_shapes $net] {
        add_neighbour $owner {*}[lreplace $shape 1 1]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                add_neighbour $owner [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# pins and obstructions of instances, placed by their orientation
proc place_box {inst box} {
    lassign [$inst getOrigin] origin_x origin_y
    set corners {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
            R0 { lappend corners $x $y }
            R90 { lappend corners [expr {-$y}] $x }
            R180 { lappend corners [expr {-$x}] [expr {-$y}] }
            R270 { lappend corners $y [expr {-$x}] }
            MY { lappend corners [expr {-$x}] $y }
            MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
            MX { lappend corners $x [expr {-$y}] }
            MXR90 { lappend corners $y $x }
        }
    }
    lassign $corners x1 y1 x2 y2
    return [list [expr {min($x1, $x2) + $origin_x}] [expr {min($y1, $y2) + $origin_y}] \
        [expr {max($x1, $x2) + $origin_x}] [expr {max($y1, $y2) + $origin_y}]]
}
set master_layers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $master_layers $master_name]} {
        set found 0
        foreach box [$master getObstructions] {
            if {[dict exists $rules [[$box getTechLayer] getName]]} { set found 1 }
        }
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [dict exists $rules [[$box getTechLayer] getName]]} { set found 1 }
                }
            }
        }
        dict set master_layers $master_name $found
    }
    if {![dict get $master_layers $master_name]} continue
    foreach box [$master getObstructions] {
        add_neighbour "[$inst getName] obstruction" [[$box getTechLayer] getName] {*}[place_box $inst $box]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set owner [expr {$net eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                add_neighbour $owner [[$box getTechLayer] getName] {*}[place_box $inst $box]
            }
        }
    }
}

# blockages and fill
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    add_neighbour "routing obstruction" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    add_neighbour "metal fill" [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# each trunk segment against its layer, width and nearest neighbour
set channel [open $report w]
puts $channel [format "%-28s %-5s %10s %10s %10s %10s %7s %7s %9s %7s %-28s %s" \
    net layer x_low y_low x_high y_high width needed spacing needed neighbour verdict]
set failed 0
foreach segment $segments {
    lassign $segment name layer kind xl yl xh yh
    lassign [dict get $rules $layer] needed_width needed_spacing
    set width [expr {min($xh - $xl, $yh - $yl)}]
    set reach [expr {2 * $needed_spacing}]
    set nearest ""
    set neighbour "-"
    set seen {}
    foreach key [bins $layer [expr {$xl - $reach}] [expr {$yl - $reach}] [expr {$xh + $reach}] [expr {$yh + $reach}]] {
        if {![dict exists $neighbours $key]} continue
        foreach item [dict get $neighbours $key] {
            lassign $item owner other_xl other_yl other_xh other_yh
            if {$owner eq $name || [dict exists $seen $item]} continue
            dict set seen $item 1
            set dx [expr {max(0, max($other_xl - $xh, $xl - $other_xh))}]
            set dy [expr {max(0, max($other_yl - $yh, $yl - $other_yh))}]
            set distance [expr {hypot($dx, $dy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set neighbour $owner
            }
        }
    }
    set reasons {}
    if {$layer ni $trunk_layers} { lappend reasons layer }
    if {$width < $needed_width} { lappend reasons width }
    if {$nearest ne "" && $nearest < $needed_spacing} { lappend reasons spacing }
    set verdict [expr {[llength $reasons] ? "fail([join $reasons ,])" : "ok"}]
    if {[llength $reasons]} { incr failed }
    if {$nearest eq ""} {
        set spacing ">[microns $reach]"
    } else {
        set spacing [microns $nearest]
    }
    set row [format "%-28s %-5s %10s %10s %10s %10s %7s %7s %9s %7s %-28s %s" \
        $name $layer [microns $xl] [microns $yl] [microns $xh] [microns $yh] \
        [microns $width] [microns $needed_width] $spacing [microns $needed_spacing] [string map {" " _} $neighbour] $verdict]
    puts $channel $row
    puts $row
}
close $channel
puts "trunk nets [dict size $trunks], segments [llength $segments], failing $failed, report $report"
finish $failed
