source flow/setup.tcl
source flow/stages.tcl
open_stage 4_3_trunk
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open $build/trunk_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel

# rule and grid figures
set met4 [$tech findLayer met4]
set layer_rule [[$block findNonDefaultRule clock_trunk] getLayerRule $met4]
set width [$layer_rule getWidth]
set spacing [$layer_rule getSpacing]
lassign [[$block findTrackGrid $met4] getGridPatternX 0] track_origin tracks pitch
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set window_rows [expr {[info exists ::env(COLUMN_ROWS)] ? $::env(COLUMN_ROWS) : 3}]
set max_sites [expr {[info exists ::env(COLUMN_SITES)] ? $::env(COLUMN_SITES) : 24}]
set window [expr {$window_rows * $row_height}]
set bin 20000

# met4 straps, binned by x
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
            set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            for {set b [expr {([$box xMin] - 4000) / $bin}]} {$b <= ([$box xMax] + 4000) / $bin} {incr b} {
                dict lappend straps $b $strap
            }
        }
    }
}

# trunk pins and their cells
set cells {}
set cell_pins {}
foreach name $names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getName]
        if {![dict exists $cells $cell]} { dict set cells $cell $inst }
        dict lappend cell_pins $cell [list $name $iterm]
    }
}
puts "columns: [llength $names] nets, [dict size $cells] trunk cells"

# Pin boxes in the cell's own x frame. A box admits a stack where a met4
# track passes at least half an mcon inside it; a narrow pin with no such
# track (the A pin of clkbuf_16) is reached off the track, and its stack
# then takes a met4 jog to the nearest track, which widens its footprint.
set pin_shapes {}
proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set key [list [$master getName] [[$iterm getMTerm] getName] [$inst getOrient]]
    if {[dict exists $::pin_shapes $key]} { return [dict get $::pin_shapes $key] }
    set mirror [expr {[$inst getOrient] in {MY R180}}]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ni {li1 met1}} continue
            if {[$box getDY] < 170 || [$box getDX] < 170} continue
            if {$mirror} {
                lappend boxes [list [expr {[$master getWidth] - [$box xMax]}] [expr {[$master getWidth] - [$box xMin]}]]
            } else {
                lappend boxes [list [$box xMin] [$box xMax]]
            }
        }
    }
    dict set ::pin_shapes $key $boxes
    return $boxes
}

# candidate stacks of a pin for a cell at x: {access column} pairs, straight ones first
proc candidates {iterm x} {
    set straight {}
    set jogged {}
    foreach box [pin_boxes $iterm] {
        lassign $box x0 x1
        set low [expr {$x + $x0 + 85}]
        set high [expr {$x + $x1 - 85}]
        set first [expr {int(ceil(double($low - $::track_origin) / $::pitch))}]
        set found 0
        for {set k $first} {$::track_origin + $k * $::pitch <= $high} {incr k} {
            set column [expr {$::track_origin + $k * $::pitch}]
            lappend straight [list $column $column]
            set found 1
        }
        if {!$found} {
            set access [expr {($low + $high) / 2}]
            set k [expr {round(double($access - $::track_origin) / $::pitch)}]
            lappend jogged [list $access [expr {$::track_origin + $k * $::pitch}]]
        }
    }
    return [concat [lsort -unique $straight] [lsort -unique $jogged]]
}

# Footprint of a stack on met4 in x: the column wire and, for a jogged
# stack, the jog back to the access point.
proc footprint {access column} {
    set half [expr {$::width / 2}]
    return [list [expr {min($access, $column) - $half}] [expr {max($access, $column) + $half}]]
}

proc strap_clear {x0 x1 y0 y1} {
    set b0 [expr {$x0 / $::bin}]
    set b1 [expr {$x1 / $::bin}]
    for {set b $b0} {$b <= $b1} {incr b} {
        if {![dict exists $::straps $b]} continue
        foreach strap [dict get $::straps $b] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sy1 <= $y0 - $::window || $sy0 >= $y1 + $::window} continue
            if {$x0 < $sx1 + $::spacing && $x1 > $sx0 - $::spacing} { return 0 }
        }
    }
    return 1
}

# chosen stacks, binned by x: {net x0 x1 y0 y1 pin}
set taken {}
proc pin_clear {net x0 x1 y0 y1} {
    for {set b [expr {$x0 / $::bin - 1}]} {$b <= $x1 / $::bin + 1} {incr b} {
        if {![dict exists $::taken $b]} continue
        foreach other [dict get $::taken $b] {
            lassign $other onet ox0 ox1 oy0 oy1
            if {$onet eq $net} continue
            if {$oy1 <= $y0 - $::window || $oy0 >= $y1 + $::window} continue
            if {$x0 < $ox1 + $::spacing && $x1 > $ox0 - $::spacing} { return 0 }
        }
    }
    return 1
}

proc take {net x0 x1 y0 y1 pin} {
    dict lappend ::taken [expr {(($x0 + $x1) / 2) / $::bin}] [list $net $x0 $x1 $y0 $y1 $pin]
}

proc release {pins} {
    dict for {b entries} $::taken {
        set kept {}
        foreach entry $entries {
            if {[lindex $entry 5] ni $pins} { lappend kept $entry }
        }
        dict set ::taken $b $kept
    }
}

# first free stack of one pin for a cell at x, or the reason why none is
proc choose {net iterm x} {
    set box [$iterm getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set reason none
    foreach candidate [candidates $iterm $x] {
        lassign [footprint {*}$candidate] x0 x1
        if {![strap_clear $x0 $x1 $y0 $y1]} {
            if {$reason eq "none"} { set reason strap }
            continue
        }
        if {![pin_clear $net $x0 $x1 $y0 $y1]} {
            set reason pin
            continue
        }
        return [list ok $x0 $x1 $y0 $y1]
    }
    return [list $reason]
}

# one pass over every pin, narrow pins first, so that a pin with one
# candidate is not crowded out by a wide one that has several
proc assign {} {
    set ::taken {}
    set order {}
    dict for {cell pins} $::cell_pins {
        set inst [dict get $::cells $cell]
        foreach pin $pins {
            lassign $pin net iterm
            lappend order [list [llength [candidates $iterm [[$inst getBBox] xMin]]] $cell $net $iterm]
        }
    }
    set failed {}
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry count cell net iterm
        set x [[[dict get $::cells $cell] getBBox] xMin]
        set result [choose $net $iterm $x]
        if {[lindex $result 0] eq "ok"} {
            take $net {*}[lrange $result 1 end] $iterm
        } else {
            dict lappend failed [lindex $result 0] [list $cell $iterm]
        }
    }
    return $failed
}

proc report {label failed} {
    set total 0
    set text {}
    dict for {reason pins} $failed {
        incr total [llength $pins]
        lappend text "$reason [llength $pins]"
    }
    set cells {}
    dict for {reason pins} $failed {
        foreach pin $pins { dict set cells [lindex $pin 0] 1 }
    }
    puts "columns: $label: $total pins without a free column ([join $text {, }]) on [dict size $cells] cells"
    return [dict keys $cells]
}

set start [clock seconds]
set failed [assign]
set conflicted [report before $failed]

# fixed objects a moved cell must not overlap, by row
set fixed {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend fixed $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
set hard {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc legal {cell x0 x1 y0 y1} {
    set in_row 0
    foreach span [dict get $::row_spans $y0] {
        lassign $span r0 r1
        if {$x0 >= $r0 && $x1 <= $r1} { set in_row 1 }
    }
    if {!$in_row} { return 0 }
    if {![dict exists $::fixed $y0]} { return 1 }
    foreach entry [dict get $::fixed $y0] {
        lassign $entry f0 f1 name
        if {$name ne $cell && $x0 < $f1 && $x1 > $f0} { return 0 }
    }
    foreach box $::hard {
        lassign $box h0 hy0 h1 hy1
        if {$x0 < $h1 && $x1 > $h0 && $y0 < $hy1 && $y1 > $hy0} { return 0 }
    }
    return 1
}

set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

proc unfix {cell} {
    set box [[dict get $::cells $cell] getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
        set kept {}
        foreach entry [dict get $::fixed $y] {
            if {[lindex $entry 2] ne $cell} { lappend kept $entry }
        }
        dict set ::fixed $y $kept
    }
}

proc refix {cell} {
    set box [[dict get $::cells $cell] getBBox]
    dict lappend ::fixed [$box yMin] [list [$box xMin] [$box xMax] $cell]
}

proc put {inst x y} {
    $inst setOrient [dict get $::row_orients $y]
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
}

# trial positions, nearest first: whole sites sideways, up to three rows up or down
set offsets {}
set max_rows [expr {[info exists ::env(COLUMN_MOVE_ROWS)] ? $::env(COLUMN_MOVE_ROWS) : 3}]
for {set rows [expr {-$max_rows}]} {$rows <= $max_rows} {incr rows} {
    for {set sites [expr {-$max_sites}]} {$sites <= $max_sites} {incr sites} {
        lappend offsets [list [expr {abs($sites) * $site_width + abs($rows) * $row_height}] [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
    }
}
set offsets [lsort -integer -index 0 $offsets]

# Move each conflicting cell to the nearest position where every pin of it
# has a free column. Its own stacks are released first, so that a cell may
# also stay where it is once a neighbour has moved.
set origins {}
dict for {cell inst} $cells {
    set box [$inst getBBox]
    dict set origins $cell [list [$box xMin] [$box yMin]]
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set moved_in_pass 0
    foreach cell $conflicted {
        set inst [dict get $cells $cell]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set cell_width [$box getDX]
        set pins [dict get $cell_pins $cell]
        set own {}
        foreach pin $pins { lappend own [lindex $pin 1] }
        release $own
        unfix $cell
        $inst setPlacementStatus PLACED
        set best {}
        foreach offset $offsets {
            lassign $offset cost dx dy
            set nx [expr {$x + $dx}]
            set ny [expr {$y + $dy}]
            if {![dict exists $row_spans $ny]} continue
            if {![legal $cell $nx [expr {$nx + $cell_width}] $ny [expr {$ny + $row_height}]]} continue
            put $inst $nx $ny
            # each stack is taken as it is found, so that two pins of one
            # cell (CLK and GCLK of a clock gate) are held apart as well
            set found 1
            foreach pin $pins {
                lassign $pin net iterm
                set result [choose $net $iterm $nx]
                if {[lindex $result 0] ne "ok"} {
                    set found 0
                    break
                }
                take $net {*}[lrange $result 1 end] $iterm
            }
            if {$found} {
                set best $offset
                break
            }
            release $own
        }
        if {$best eq ""} {
            put $inst $x $y
            foreach pin $pins {
                lassign $pin net iterm
                set result [choose $net $iterm $x]
                if {[lindex $result 0] eq "ok"} { take $net {*}[lrange $result 1 end] $iterm }
            }
        } elseif {[lindex $best 0] != 0} {
            incr moved_in_pass
        }
        $inst setPlacementStatus LOCKED
        refix $cell
    }
    set failed [assign]
    set conflicted [report "after pass $pass ($moved_in_pass moves)" $failed]
    if {[llength $conflicted] == 0 || $moved_in_pass == 0} break
}

set moves {}
dict for {cell inst} $cells {
    lassign [dict get $origins $cell] x0 y0
    set box [$inst getBBox]
    if {[$box xMin] != $x0 || [$box yMin] != $y0} {
        dict set moves $cell [list [expr {([$box xMin] - $x0) / 1000.0}] [expr {([$box yMin] - $y0) / 1000.0}]]
    }
}

set distances {}
set vertical 0
dict for {cell move} $moves {
    lassign $move dx dy
    lappend distances [expr {abs($dx) + abs($dy)}]
    if {$dy != 0} { incr vertical }
}
set distances [lsort -real $distances]
if {[llength $distances] > 0} {
    set median [lindex $distances [expr {[llength $distances] / 2}]]
    puts [format "columns: %d cells moved (%d of them to another row), median %.2f um, largest %.2f um (dx + dy)" [llength $distances] $vertical $median [lindex $distances end]]
}
puts "columns: search [expr {[clock seconds] - $start}] s"

# legalize the rest around the moved cells, which stay locked
detailed_placement
check_placement -verbose
set locked 0
dict for {cell inst} $cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} { incr locked }
}
puts "columns: $locked of [dict size $cells] trunk cells locked"
set channel [open $build/trunk_moves.txt w]
dict for {cell move} $moves { puts $channel "$cell $move" }
close $channel
set channel [open $build/trunk_columns_failed.txt w]
dict for {reason pins} $failed {
    foreach pin $pins {
        lassign $pin cell iterm
        set box [$iterm getBBox]
        puts $channel "$reason [$iterm getName] [[[$iterm getInst] getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]"
    }
}
close $channel
save_stage 4_3_trunk
