#!/usr/bin/env tclsh
lassign $argv out_dir tech_lef settings
if {$out_dir eq "" || $tech_lef eq ""} {
    puts stderr "usage: tclsh flow/longlife.tcl OUT_DIR TECH_LEF \[SETTINGS\]"
    exit 2
}
set pdk [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set cell_lib_dir $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $pdk/sky130A/libs.ref/sky130_sram_macros
set cell_corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set data_slew 1.0
set antenna_gate_area 0.06
set trunk_factor 2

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

# the view's figure for a kit figure under a limit
proc tightened {kit_value limit} {
    return [expr {min($kit_value, $limit)}]
}

# A settings file can replace the procs above. The comparison further down
# reads the kit again and does not use them.
if {$settings ne ""} {
    source $settings
}

# every Liberty max_transition held to the data limit
set pattern {^(\s*(?:default_)?max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$}
array set derived {}
foreach path [concat \
        [lmap corner $cell_corners {string cat $cell_lib_dir/sky130_fd_sc_hd__$corner.lib}] \
        [lmap sram $srams {string cat $sram_dir/lib/${sram}_TT_1p8V_25C.lib}]] {
    set name [file tail $path]
    set lowered 0
    set lines {}
    foreach line [split [slurp $path] \n] {
        if {[regexp $pattern $line -> head value tail]} {
            set limit [tightened $value $data_slew]
            if {$limit != $value} {
                set line "$head$limit$tail"
                incr lowered
            }
        }
        lappend lines $line
    }
    set derived(lib/$name) [list $path [join $lines \n]]
    puts "longlife: $name max_transition held to $data_slew ns, $lowered values changed"
}

proc pin_gate_areas {text} {
    set areas {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)\s*;} $line -> value]} {
            dict lappend areas $pin $value
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} { set pin "" }
    }
    return $areas
}

# gate area on every SRAM input that has none, so that antenna repair sees the macro pins
foreach sram $srams {
    set pin ""
    set added 0
    set lines {}
    set path $sram_dir/lef/$sram.lef
    set text [slurp $path]
    set kit_areas [pin_gate_areas $text]
    foreach line [split $text \n] {
        lappend lines $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$pin ne "" && ![dict exists $kit_areas $pin] && [regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA $antenna_gate_area ;"
            incr added
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} { set pin "" }
    }
    set derived(lef/$sram.lef) [list $path [join $lines \n]]
    puts "longlife: $sram.lef ANTENNAGATEAREA $antenna_gate_area on $added input pins"
}

# trunk rule at twice the minimum width and spacing of met4 and met5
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
    set width [format %.3f [expr {$trunk_factor * [dict get $minimum $layer width]}]]
    set spacing [format %.3f [expr {$trunk_factor * [dict get $minimum $layer spacing]}]]
    lappend widths $layer $width
    lappend spacings $layer $spacing
    dict set trunk $layer [list width $width spacing $spacing]
    puts "longlife: trunk $layer width $width spacing $spacing"
}

# every derived figure against the kit's at the same place
set looser {}

proc liberty_values {text} {
    set values {}
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp {^\s*(?:default_)?max_transition\s*:\s*([-+0-9.eE]+)\s*;} $line -> value]} {
            lappend values $number $value
        }
    }
    return $values
}

foreach key [lsort [array names derived]] {
    lassign $derived($key) kit_path text
    set kit_text [slurp $kit_path]
    set name [file tail $key]
    if {[string match lib/* $key]} {
        set kit_values [liberty_values $kit_text]
        set values [liberty_values $text]
        if {[llength [split $kit_text \n]] != [llength [split $text \n]]} {
            lappend looser "$name has [llength [split $text \n]] lines, the kit's [llength [split $kit_text \n]]"
        } elseif {[dict keys $kit_values] ne [dict keys $values]} {
            lappend looser "$name sets max_transition on other lines than the kit"
        }
        dict for {line value} $values {
            if {[dict exists $kit_values $line] && $value > [dict get $kit_values $line]} {
                lappend looser "$name line $line max_transition $value above the kit's [dict get $kit_values $line]"
            }
        }
        continue
    }

    # a larger gate area lowers the antenna ratio, so no kit value may grow or go
    set kit_areas [pin_gate_areas $kit_text]
    set areas [pin_gate_areas $text]
    foreach pin [lsort -unique [concat [dict keys $kit_areas] [dict keys $areas]]] {
        set values [expr {[dict exists $areas $pin] ? [dict get $areas $pin] : {}}]
        if {![dict exists $kit_areas $pin]} {
            if {[llength $values] != 1} { lappend looser "$name pin $pin has [llength $values] gate areas" }
            continue
        }
        foreach value $values kit_value [dict get $kit_areas $pin] {
            if {$value eq "" || $kit_value eq "" || $value > $kit_value} {
                lappend looser "$name pin $pin ANTENNAGATEAREA '$value' against the kit's '$kit_value'"
            }
        }
    }
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*ANTENNAGATEAREA\s}]
    set kit_kept [lsearch -all -inline -not -regexp [split $kit_text \n] {^\s*ANTENNAGATEAREA\s}]
    if {$kept ne $kit_kept} {
        lappend looser "$name differs from the kit in more than its gate areas"
    }
}

foreach layer {met4 met5} {
    foreach figure {width spacing} {
        set value [dict get $trunk $layer $figure]
        set kit_value [dict get $minimum $layer $figure]
        if {$value < $kit_value} {
            lappend looser "trunk $layer $figure $value below the layer minimum $kit_value"
        }
    }
}

if {[llength $looser]} {
    foreach line $looser {
        puts "longlife: looser than the kit: $line"
    }
    puts "longlife: [llength $looser] figures looser than the kit, nothing written"
    puts FAIL
    exit 1
}

file mkdir $out_dir/lib $out_dir/lef
foreach key [array names derived] {
    spit $out_dir/$key [lindex $derived($key) 1]
}
spit $out_dir/trunk_rule.tcl [join [list \
    "set trunk_layers {met4 met5}" \
    "set trunk_rule [list $trunk]" \
    "create_ndr -name clock_trunk -width {$widths} -spacing {$spacings}" \
    ""] \n]
puts "longlife: every figure equal to the kit's or tighter, views in $out_dir"
