set database $::env(FLOOR_DB)
set settings $::env(FLOOR_SETTINGS)
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# a test case alters the design or the settings before the checks
if {[info exists ::env(FLOOR_CASE)]} {
    source $::env(FLOOR_CASE)
}

set top_signal_level [[[[ord::get_db] getTech] findLayer met4] getRoutingLevel]

proc um {value} {
    return [expr {$value / double($::units)}]
}

# utilization with taps and macros, as the placer counts it
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *__fill_* [$master getName]]} continue
    if {[$master isBlock]} {
        lappend macros $inst
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set utilization_target 46.0
set utilization_tolerance 2.0
if {[info exists ::env(FLOOR_FINAL)]} {
    puts [format "NOTE utilization %.2f%% not judged on the final database, which holds the tree, hold buffers and diodes" $utilization]
} else {
    verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "utilization %.2f%% within %.1f of %.1f%%" $utilization $utilization_tolerance $utilization_target]
}

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 2.0) <= 0.1}] [format "core %.1f x %.1f um, aspect %.3f within 5%% of 2:1" [um [$core dx]] [um [$core dy]] $aspect]

set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$die_area <= 5.7e6 && $die_aspect >= 1.9 && $die_aspect <= 2.1}] \
    [format "die %.0f um2 (at most 5,700,000), aspect %.3f (1.9 to 2.1)" $die_area $die_aspect]

# macro rows, south upright and north mirrored
set expected {
    sky130_sram_2kbyte_1rw1r_32x512_8 *u_c0* R0
    sky130_sram_1kbyte_1rw1r_8x1024_8 *u_bank0* R0
    sky130_sram_1kbyte_1rw1r_8x1024_8 *u_bank1* R0
    sky130_sram_1kbyte_1rw1r_8x1024_8 *u_bank2* R0
    sky130_sram_1kbyte_1rw1r_8x1024_8 *u_bank3* R0
    sky130_sram_2kbyte_1rw1r_32x512_8 *u_c1* MX
    sky130_sram_1kbyte_1rw1r_8x1024_8 *u_bank4* MX
    sky130_sram_1kbyte_1rw1r_8x1024_8 *u_bank5* MX
    sky130_sram_1kbyte_1rw1r_8x1024_8 *u_bank6* MX
    sky130_sram_1kbyte_1rw1r_8x1024_8 *u_bank7* MX
}
set spine_low 0
set spine_high [$core yMax]
foreach {master pattern orient} $expected {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict 0 "[llength $found] instances of $master match $pattern"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $orient && [$inst isFixed]}] \
        "[$inst getName] is [$inst getOrient] and [$inst getPlacementStatus], expected $orient and fixed"
    if {$orient eq "R0"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
verdict [expr {$spine_low < $spine_high}] [format "spine from %.2f to %.2f um between the rows" [um $spine_low] [um $spine_high]]

# keep-outs: a halo on every macro, no row inside it, soft blockages at channel mouths
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        verdict 0 "[$inst getName] has no halo"
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - [$halo xMin]}]
    set y1 [expr {[$box yMin] - [$halo yMin]}]
    set x2 [expr {[$box xMax] + [$halo xMax]}]
    set y2 [expr {[$box yMax] + [$halo yMax]}]
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > $x1 && [$row_box xMin] < $x2 && [$row_box yMax] > $y1 && [$row_box yMin] < $y2} {
            incr intruders
        }
    }
    set mouths 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$area xMax] == [$box xMin] || [$area xMin] == [$box xMax]} {
            incr mouths
        }
    }
    verdict [expr {$intruders == 0 && [$halo xMin] > 0 && [$halo yMin] > 0 && $mouths >= 2}] \
        [format "%s halo %.2f x %.2f um, %d rows inside it, %d soft blockages at its channel" \
            [$inst getName] [um [$halo xMin]] [um [$halo yMin]] $intruders $mouths]
}

# corridors free of rows and cells
set corridors {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area yMax] <= $spine_low || [$area yMin] >= $spine_high} {
        lappend corridors [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
}
set in_corridor 0
foreach corridor $corridors {
    lassign $corridor x1 y1 x2 y2
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { incr in_corridor }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { incr in_corridor }
    }
}
verdict [expr {[llength $corridors] == 2 && $in_corridor == 0}] \
    "[llength $corridors] corridors (expected 2) with $in_corridor rows or cells inside"

# Drivers of SRAM inputs on a macro's outer half sit at the outer end of
# the channel. A met4 pin on the outer edge may be 330 um away along the
# corridor, since its net joins the macro's gate only at met4.
set far {}
set measured 0
foreach inst $macros {
    set box [$inst getBBox]
    set upright [expr {[$inst getOrient] eq "R0"}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$upright ? $y > $middle : $y < $middle} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [string match *conb* [[$driver getMaster] getName]]} continue
        set cell [$driver getBBox]
        set distance [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $y)}]]
        set outer_edge [expr {$upright ? [$pin yMin] <= [$box yMin] : [$pin yMax] >= [$box yMax]}]
        set limit [expr {$outer_edge ? 330.0 : 100.0}]
        if {$distance > $limit} {
            lappend far [format "%s/%s %.0f um" [$inst getName] [[$iterm getMTerm] getName] $distance]
        }
        incr measured
    }
}
verdict [expr {$measured > 0 && [llength $far] == 0}] \
    "[llength $far] of $measured SRAM inputs on an outer half driven from further than 100 um (330 um along a corridor) [lrange $far 0 4]"

# pin sides
set misplaced {}
set counted 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[string match eq_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
        set side "west at spine height"
    } elseif {[string match dec_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
        set side "east at spine height"
    } else {
        set ok [expr {[$box yMin] == [$die yMin]}]
        set side south
    }
    foreach pin $pins {
        set layer [[lindex [$pin getBoxes] 0] getTechLayer]
        if {[$layer getRoutingLevel] > $top_signal_level} {
            set ok 0
            set side "$side on met1 to met4"
        }
    }
    if {!$ok} {
        lappend misplaced "$name not $side"
    }
    incr counted
}
verdict [expr {![llength $misplaced]}] "$counted signal pins on their edges [lrange $misplaced 0 4]"

# routing layers in the flow settings
set limits {}
foreach file $settings {
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        if {[regexp {set_routing_layers.*-signal\s+\S+-(\S+)} $line -> top]} {
            lappend limits $file:$top
        }
        if {[regexp {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> top]} {
            lappend limits $file:$top
        }
    }
    close $channel
}
set high {}
foreach limit $limits {
    set layer [[[ord::get_db] getTech] findLayer [lindex [split $limit :] end]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_signal_level} {
        lappend high $limit
    }
}
verdict [expr {[llength $limits] && ![llength $high]}] "signal layer limits $limits reach no higher than met4"

# wires above met4 outside the trunk
set trunk {}
if {[info exists ::env(FLOOR_TRUNK)] && [file exists $::env(FLOOR_TRUNK)]} {
    set channel [open $::env(FLOOR_TRUNK)]
    foreach name [split [read $channel] \n] {
        if {$name ne ""} { dict set trunk $name 1 }
    }
    close $channel
}
set wires_above 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_signal_level} {
                incr wires_above
            }
        }
    }
}
verdict [expr {$wires_above == 0}] "$wires_above wire shapes above met4 outside the [dict size $trunk] trunk nets"

# scan chains, once stitched
set chain_setting 0
foreach file $settings {
    set channel [open $file r]
    regexp {set_dft_config[^\n]*-max_chains\s+(\d+)} [read $channel] -> chain_setting
    close $channel
}
verdict [expr {$chain_setting == 8}] "flow settings ask for $chain_setting scan chains, expected 8"
set stitched 0
foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]]} continue
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        incr stitched
    }
}
if {$stitched} {
    verdict [expr {$stitched == 8}] "$stitched scan inputs start a chain, expected 8"
} else {
    puts "NOTE scan chains are not stitched yet, their count is not checked"
}

if {$failures} {
    puts "floor check: $failures failed"
    exit 1
}
puts "floor check: all passed"
