source [file join [file dirname [info script]] layout.tcl]

set block [open_layout [setting CHECK_DB]]
set report [setting CHECK_REPORT]
set tech [ord::get_db_tech]
set trunk_layers {met4 met5}
set trunks [trunk_nets $block]
if {[dict size $trunks] == 0} {
    fail "no net has the rule [setting CHECK_TRUNK_RULE clock_trunk] or is listed in CHECK_TRUNK_LIST"
}

# Wires are held to twice the minimum width and spacing on every layer, and
# so are via landings on met4 and met5. Landings below met4 keep the layer's
# own rules.
set rules {}
set landing_rules {}
foreach tech_layer [$tech getLayers] {
    if {[$tech_layer getType] ne "ROUTING"} continue
    set width [$tech_layer getMinWidth]
    if {$width <= 0} { set width [$tech_layer getWidth] }
    set spacing [$tech_layer getSpacing]
    if {$width <= 0 || $spacing <= 0} { fail "no minimum width or spacing for [$tech_layer getName]" }
    set factor [expr {[$tech_layer getName] in $trunk_layers ? 2 : 1}]
    set area [expr {round([$tech_layer getArea] * [$tech getDbUnitsPerMicron] * [$tech getDbUnitsPerMicron])}]
    dict set rules [$tech_layer getName] [list [expr {2 * $width}] [expr {2 * $spacing}]]
    dict set landing_rules [$tech_layer getName] [list [expr {$factor * $width}] [expr {$factor * $spacing}] $area]
}

# boxes of a master placed by the instance's orientation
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

# wires, patches and vias of each trunk net, with each via's boxes kept together
set objects {}
dict for {name net} $trunks {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    lappend objects [list $name wire {} [list [list [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
                    continue
                }
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set boxes {}
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] \
                        [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                        [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
                }
                lappend objects [list $name via [list [$point getX] [$point getY] [$via getName]] $boxes]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia]} {
                lappend objects [list $name wire {} [list [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
            }
        }
    }
}
if {[llength $objects] == 0} { fail "none of the [dict size $trunks] trunk nets has a wire" }

# neighbours are binned by 20 um, and only bins near a trunk shape are kept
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
foreach object $objects {
    foreach box [lindex $object 3] {
        lassign $box layer xl yl xh yh
        if {![dict exists $rules $layer]} continue
        set reach [lindex [dict get $rules $layer] 1]
        foreach key [bins $layer [expr {$xl - 2 * $reach}] [expr {$yl - 2 * $reach}] [expr {$xh + 2 * $reach}] [expr {$yh + 2 * $reach}]] {
            dict set wanted $key 1
        }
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
    if {[dict exists $trunks $owner]} continue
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
set pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL"} continue
        add_neighbour "[$inst getName] obstruction" [[$box getTechLayer] getName] {*}[place_box $inst $box]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set owner [expr {$net eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
        set trunk_pin [expr {$net ne "NULL" && [dict exists $trunks $owner]}]
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                set placed_box [list [[$box getTechLayer] getName] {*}[place_box $inst $box]]
                if {$trunk_pin} {
                    dict lappend pins $owner [list "[$inst getName]/[[$iterm getMTerm] getName]" $placed_box]
                } else {
                    add_neighbour $owner {*}$placed_box
                }
            }
        }
    }
}
dict for {name net} $trunks {
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend pins $name [list [$term getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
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

proc nearest {name layer xl yl xh yh} {
    set reach [expr {2 * [lindex [dict get $::rules $layer] 1]}]
    set nearest ""
    set neighbour "-"
    foreach key [bins $layer [expr {$xl - $reach}] [expr {$yl - $reach}] [expr {$xh + $reach}] [expr {$yh + $reach}]] {
        if {![dict exists $::neighbours $key]} continue
        foreach item [dict get $::neighbours $key] {
            lassign $item owner other_xl other_yl other_xh other_yh
            if {$owner eq $name} continue
            set dx [expr {max(0, max($other_xl - $xh, $xl - $other_xh))}]
            set dy [expr {max(0, max($other_yl - $yh, $yl - $other_yh))}]
            set distance [expr {hypot($dx, $dy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set neighbour $owner
            }
        }
    }
    return [list $nearest $neighbour $reach]
}

# union area of a few rectangles
proc union_area {boxes} {
    set xs {}
    foreach box $boxes { lappend xs [lindex $box 0] [lindex $box 2] }
    set xs [lsort -integer -unique $xs]
    set area 0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box xl yl xh yh
            if {$xl <= $left && $xh >= $right} { lappend spans [list $yl $yh] }
        }
        set covered 0
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$top eq "" || $low > $top} {
                set covered [expr {$covered + $high - $low}]
                set top $high
            } elseif {$high > $top} {
                set covered [expr {$covered + $high - $top}]
                set top $high
            }
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}

set channel [open $report w]
set failed 0
proc row {line bad} {
    puts $::channel $line
    puts $line
    if {$bad} { incr ::failed }
}

# every wire and patch against its layer, width and nearest neighbour
row [format "%-28s %-5s %10s %10s %10s %10s %7s %7s %9s %7s %-28s %s" \
    net layer x_low y_low x_high y_high width needed spacing needed neighbour verdict] 0
set stacks {}
foreach object $objects {
    lassign $object name kind where boxes
    if {$kind eq "via"} {
        lassign $where x y
        dict lappend stacks "$name $x $y" $boxes
        continue
    }
    lassign [lindex $boxes 0] layer xl yl xh yh
    if {![dict exists $rules $layer]} {
        row "$name $layer [microns $xl] [microns $yl] [microns $xh] [microns $yh] fail(layer)" 1
        continue
    }
    lassign [dict get $rules $layer] needed_width needed_spacing
    set width [expr {min($xh - $xl, $yh - $yl)}]
    lassign [nearest $name $layer $xl $yl $xh $yh] distance neighbour reach
    set reasons {}
    if {$layer ni $trunk_layers} { lappend reasons layer }
    if {$width < $needed_width} { lappend reasons width }
    if {$distance ne "" && $distance < $needed_spacing} { lappend reasons spacing }
    set verdict [expr {[llength $reasons] ? "fail([join $reasons ,])" : "ok"}]
    set spacing [expr {$distance eq "" ? ">[microns $reach]" : [microns $distance]}]
    row [format "%-28s %-5s %10s %10s %10s %10s %7s %7s %9s %7s %-28s %s" \
        $name $layer [microns $xl] [microns $yl] [microns $xh] [microns $yh] \
        [microns $width] [microns $needed_width] $spacing [microns $needed_spacing] [string map {" " _} $neighbour] $verdict] \
        [llength $reasons]
}

# each via stack: its layers, the met3 landing area, and every landing's width and spacing
row [format "%-28s %10s %10s %-11s %9s %9s %-40s %s" net x y layers met3_area needed landings verdict] 0
foreach key [lsort [dict keys $stacks]] {
    lassign $key name x y
    set by_layer {}
    foreach boxes [dict get $stacks $key] {
        foreach box $boxes {
            lassign $box layer xl yl xh yh
            if {[dict exists $rules $layer]} { dict lappend by_layer $layer [list $xl $yl $xh $yh] }
        }
    }
    set layers [lsort -command {apply {{a b} {expr {[[[ord::get_db_tech] findLayer $a] getRoutingLevel] - [[[ord::get_db_tech] findLayer $b] getRoutingLevel]}}}} [dict keys $by_layer]]
    set reasons {}
    set landings {}
    set met3_area "-"
    set met3_needed "-"
    foreach layer $layers {
        set boxes [dict get $by_layer $layer]
        lassign [dict get $landing_rules $layer] needed_width needed_spacing needed_area
        set width ""
        set distance ""
        set neighbour "-"
        foreach box $boxes {
            lassign $box xl yl xh yh
            set box_width [expr {min($xh - $xl, $yh - $yl)}]
            if {$width eq "" || $box_width > $width} { set width $box_width }
            lassign [nearest $name $layer $xl $yl $xh $yh] box_distance box_neighbour
            if {$box_distance ne "" && ($distance eq "" || $box_distance < $distance)} {
                set distance $box_distance
                set neighbour $box_neighbour
            }
        }
        if {$width < $needed_width} { lappend reasons "$layer width" }
        if {$distance ne "" && $distance < $needed_spacing} { lappend reasons "$layer spacing to [string map {" " _} $neighbour]" }
        if {$layer eq "met3"} {
            set area [union_area $boxes]
            set met3_area [format %.4f [expr {$area / double([$tech getDbUnitsPerMicron]) ** 2}]]
            set met3_needed [format %.4f [expr {$needed_area / double([$tech getDbUnitsPerMicron]) ** 2}]]
            if {$area < $needed_area} { lappend reasons "met3 area" }
        }
        lappend landings "$layer:[microns $width]/[expr {$distance eq "" ? "-" : [microns $distance]}]"
    }
    set verdict [expr {[llength $reasons] ? "fail([join [lmap reason $reasons {string map {" " _} $reason}] ,])" : "ok"}]
    row [format "%-28s %10s %10s %-11s %9s %9s %-40s %s" $name [microns $x] [microns $y] \
        "[lindex $layers 0]-[lindex $layers end]" $met3_area $met3_needed [join $landings " "] $verdict] [llength $reasons]
}

# every pin of each trunk net on one piece of its wiring
proc touches {a b} {
    lassign $a layer xl yl xh yh
    lassign $b other oxl oyl oxh oyh
    return [expr {$layer eq $other && $xl <= $oxh && $oxl <= $xh && $yl <= $oyh && $oyl <= $yh}]
}

proc find {item} {
    while {$::parent($item) ne $item} {
        set ::parent($item) $::parent($::parent($item))
        set item $::parent($item)
    }
    return $item
}

row [format "%-28s %5s %10s %s" net pins pieces verdict] 0
dict for {name net} $trunks {
    array unset ::parent
    set items {}
    set index 0
    foreach object $objects {
        if {[lindex $object 0] ne $name} continue
        set ::parent(w$index) w$index
        lappend items [list w$index [lindex $object 3]]
        incr index
    }
    set pin_names {}
    if {[dict exists $pins $name]} {
        foreach item [dict get $pins $name] {
            lassign $item pin_name box
            if {![info exists ::parent(p:$pin_name)]} {
                set ::parent(p:$pin_name) p:$pin_name
                lappend pin_names $pin_name
            }
            lappend items [list p:$pin_name [list $box]]
        }
    }
    foreach first $items {
        foreach second $items {
            if {[string compare [lindex $first 0] [lindex $second 0]] >= 0} continue
            set joined 0
            foreach a [lindex $first 1] {
                foreach b [lindex $second 1] {
                    if {[touches $a $b]} { set joined 1; break }
                }
                if {$joined} break
            }
            if {$joined} { set ::parent([find [lindex $first 0]]) [find [lindex $second 0]] }
        }
    }
    set groups [lsort -unique [lmap pin_name $pin_names {find p:$pin_name}]]
    set bad [expr {[llength $pin_names] < 2 || [llength $groups] != 1}]
    row [format "%-28s %5d %10d %s" $name [llength $pin_names] [llength $groups] [expr {$bad ? "fail(open)" : "ok"}]] $bad
}
close $channel
puts "trunk nets [dict size $trunks], wires and vias [llength $objects], via stacks [dict size $stacks], failing $failed, report $report"
finish $failed
