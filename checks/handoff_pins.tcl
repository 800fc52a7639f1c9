#!/usr/bin/env tclsh
proc finish {failed} {
    puts [expr {$failed ? "FAIL" : "PASS"}]
    exit [expr {$failed != 0}]
}

proc fail {message} {
    puts "error: $message"
    finish 1
}

foreach name {PINS_LEF PINS_FLOORPLAN PINS_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
foreach name {PINS_LEF PINS_FLOORPLAN} {
    if {![file readable $env($name)]} { fail "cannot read $env($name)" }
}

# spine band and ports of the database
set spine {}
set channels {}
set ports {}
set channel [open $env(PINS_FLOORPLAN)]
while {[gets $channel line] >= 0} {
    if {[regexp {^spine ([0-9.]+) ([0-9.]+)$} $line -> low high]} {
        set spine [list $low $high]
    } elseif {[regexp {^channel ([0-9.]+) ([0-9.]+)$} $line -> low high]} {
        lappend channels [list $low $high]
    } elseif {[regexp {^port (\S+) (INPUT|OUTPUT|INOUT)$} $line -> port direction]} {
        dict set ports $port $direction
    } elseif {$line ne ""} {
        close $channel
        fail "cannot read the line '$line' of $env(PINS_FLOORPLAN)"
    }
}
close $channel
if {$spine eq "" || [llength $channels] == 0 || [dict size $ports] == 0} {
    fail "$env(PINS_FLOORPLAN) gives no spine, no channel or no ports"
}

# pins of the abstract
set size {}
set pins {}
set pin ""
set channel [open $env(PINS_LEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
        dict set pins $pin {use SIGNAL direction "" shapes {}}
        set layer ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
        dict set pins $pin use $use
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        dict set pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} {
        dict with pins $pin { lappend shapes [list $layer $x1 $y1 $x2 $y2] }
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
        set pin ""
    }
}
close $channel
if {$size eq ""} { fail "$env(PINS_LEF) has no SIZE" }
lassign $size width height
lassign $spine spine_low spine_high

# equalizer west and decoder east at spine height, the rest south inside a
# channel of the south row, signal pins on met2 or met3, clk and pclk on met4
set edge_tolerance 0.5
proc planned {port} {
    if {[string match eq_* $port]} { return {equalizer west} }
    if {[string match dec_* $port]} { return {decoder east} }
    if {[string match apb_* $port]} { return {apb south} }
    if {$port in {clk pclk rst_n presetn}} { return {clocks south} }
    return {test south}
}

proc edge_of {x1 y1 x2 y2} {
    global width height edge_tolerance
    if {$x1 <= $edge_tolerance} { return west }
    if {$x2 >= $width - $edge_tolerance} { return east }
    if {$y1 <= $edge_tolerance} { return south }
    if {$y2 >= $height - $edge_tolerance} { return north }
    return inside
}

set report [open $env(PINS_REPORT) w]
puts $report "abstract $env(PINS_LEF), $width x $height um, spine $spine_low to $spine_high um, south pins in the channels [join $channels {, }]"
set failed 0
set groups {}
set seen {}
dict for {port direction} $ports {
    lassign [planned $port] group edge
    dict lappend groups $group $port
    if {![dict exists $pins $port]} {
        puts $report "$port has no pin in the abstract fail"
        incr failed
        continue
    }
    set shapes [dict get $pins $port shapes]
    if {[llength $shapes] == 0} {
        puts $report "$port has no shape fail"
        incr failed
        continue
    }
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set found [edge_of $x1 $y1 $x2 $y2]
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {($y1 + $y2) / 2.0}]
        set faults {}
        if {$found ne $edge} { lappend faults "on the $found edge, planned $edge" }
        if {$edge in {west east} && ($y < $spine_low || $y > $spine_high)} {
            lappend faults [format "at y %.2f outside the spine" $y]
        }
        if {$edge eq "south"} {
            set inside 0
            foreach span $channels {
                if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} { set inside 1 }
            }
            if {!$inside} { lappend faults [format "at x %.2f, under a macro of the south row" $x] }
        }
        set wanted [expr {$port in {clk pclk} ? "met4" : "met2 met3"}]
        if {$layer ni $wanted} { lappend faults "on $layer, planned [join $wanted { or }]" }
        if {[llength $faults]} {
            puts $report "$port [join $faults {, }] fail"
            incr failed
        }
        dict lappend seen $group [list $layer $x $y]
    }
}

dict for {pin fields} $pins {
    if {[dict get $fields use] in {POWER GROUND}} {
        set layers [lsort -unique [lmap shape [dict get $fields shapes] {lindex $shape 0}]]
        set edges [lsort -unique [lmap shape [dict get $fields shapes] {edge_of {*}[lrange $shape 1 end]}]]
        puts $report "supply $pin [llength [dict get $fields shapes]] shapes on [join $layers {, }], edges [join $edges {, }]"
    } elseif {![dict exists $ports $pin]} {
        puts $report "$pin is in the abstract but not a port of the database fail"
        incr failed
    }
}

# one line per group
dict for {group members} $groups {
    if {![dict exists $seen $group]} continue
    set shapes [dict get $seen $group]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set xs [lmap shape $shapes {lindex $shape 1}]
    set ys [lmap shape $shapes {lindex $shape 2}]
    puts $report [format "%-9s %3d ports, %s, x %.2f to %.2f, y %.2f to %.2f" $group [llength $members] \
        [join $layers {, }] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
puts $report "[dict size $ports] ports, $failed faults"
close $report

set channel [open $env(PINS_REPORT)]
puts -nonewline [read $channel]
close $channel
finish $failed
