#!/usr/bin/env tclsh
# usage: tclsh flow/longlife.tcl OUT_DIR TECH_LEF

lassign $argv out_dir tech_lef
if {$out_dir eq "" || $tech_lef eq ""} {
    puts stderr "usage: tclsh flow/longlife.tcl OUT_DIR TECH_LEF"
    exit 2
}
set pdk [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set cell_lib_dir $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $pdk/sky130A/libs.ref/sky130_sram_macros
set cell_corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set data_slew 1.0
set sram_pin_slew 0.5
set antenna_gate_area 0.06

file mkdir $out_dir/lib $out_dir/lef

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spit {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# cell libraries: every max_transition above the data limit comes down to it
set pattern {^(\s*(?:default_)?max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$}
foreach corner $cell_corners {
    set name sky130_fd_sc_hd__$corner.lib
    set lowered 0
    set lines {}
    foreach line [split [slurp $cell_lib_dir/$name] \n] {
        if {[regexp $pattern $line -> head value tail] && $value > $data_slew} {
            set line "$head$data_slew$tail"
            incr lowered
        }
        lappend lines $line
    }
    spit $out_dir/lib/$name [join $lines \n]
    puts "longlife: $name max_transition lowered to $data_slew ns at $lowered places"
}

# sram libraries: the 0.04 ns bus limits are lifted to the macro's own default for its other inputs
set lifted {}
foreach sram $srams {
    set name ${sram}_TT_1p8V_25C.lib
    set group ""
    set lines {}
    foreach line [split [slurp $sram_dir/lib/$name] \n] {
        if {[regexp {^\s*(?:bus|pin)\s*\(\s*([A-Za-z0-9_]+)\s*\)} $line -> found]} {
            set group $found
        }
        if {[regexp $pattern $line -> head value tail] && ![string match "*default_*" $head] && $value < $sram_pin_slew} {
            set line "$head$sram_pin_slew$tail"
            lappend lifted "$sram $group $value"
        }
        lappend lines $line
    }
    spit $out_dir/lib/$name [join $lines \n]
}
set channel [open $out_dir/lifted_pins.txt w]
foreach entry $lifted {
    lassign $entry sram pin value
    puts $channel "$sram $pin\[*\] $value $sram_pin_slew"
    puts "longlife: $sram pin $pin max_transition $value lifted to $sram_pin_slew ns"
}
close $channel

# sram abstracts: gate area on every input, so that antenna repair sees the macro pins
foreach sram $srams {
    set pin ""
    set added 0
    set lines {}
    foreach line [split [slurp $sram_dir/lef/$sram.lef] \n] {
        lappend lines $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA $antenna_gate_area ;"
            incr added
        }
        if {[regexp {^\s*END\s+} $line]} { set pin "" }
    }
    spit $out_dir/lef/$sram.lef [join $lines \n]
    puts "longlife: $sram.lef ANTENNAGATEAREA $antenna_gate_area on $added input pins"
}

# trunk rule: twice the minimum width and spacing of met4 and met5
set minimum {met4 {} met5 {}}
set layer ""
foreach line [split [slurp $tech_lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $layer} { set layer "" }
    if {$layer ni {met4 met5}} continue
    if {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
        dict set minimum $layer width $value
    }
    if {![dict exists $minimum $layer spacing] && [regexp {^\s*(?:SPACING\s+|WIDTH\s+0\s+)([0-9.]+)} $line -> value]} {
        dict set minimum $layer spacing $value
    }
}
set widths {}
set spacings {}
foreach layer {met4 met5} {
    if {![dict exists $minimum $layer width] || ![dict exists $minimum $layer spacing]} {
        puts stderr "longlife: no width or spacing for $layer in $tech_lef"
        exit 1
    }
    set width [format %.3f [expr {2 * [dict get $minimum $layer width]}]]
    set spacing [format %.3f [expr {2 * [dict get $minimum $layer spacing]}]]
    lappend widths $layer $width
    lappend spacings $layer $spacing
    dict set trunk $layer [list width $width spacing $spacing]
    puts "longlife: trunk $layer width $width spacing $spacing"
}
spit $out_dir/trunk_rule.tcl [join [list \
    "set trunk_layers {met4 met5}" \
    "set trunk_rule [list $trunk]" \
    "create_ndr -name clock_trunk -width {$widths} -spacing {$spacings}" \
    ""] \n]
