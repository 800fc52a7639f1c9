source [file join [file dirname [info script]] layout.tcl]

set corner [setting CHECK_CORNER]
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} { fail "corner $corner is none of [dict keys $roles]" }
set limit_skew 0.6
set limit_insertion 3.5
set limit_transition 0.5
set judged {clk pclk}
set arrivals_file [expr {[info exists ::env(CHECK_ARRIVALS)] ? $::env(CHECK_ARRIVALS) : ""}]
if {$arrivals_file ne "" && ![file readable $arrivals_file]} { fail "cannot read $arrivals_file" }

proc arrival {pin edge} {
    set value [get_property $pin arrival_max_$edge]
    if {![string is double -strict $value]} { fail "no $edge arrival at [get_full_name $pin] ($value)" }
    return $value
}

# Skew is the spread of the latest arrivals over every sink of the clock,
# register and macro clock pins alike, and insertion delay the latest of them.
proc judge {clock_name corner sinks} {
    set failed 0
    set latest ""
    set earliest ""
    foreach {kind pin time} $sinks {
        if {$latest eq "" || $time > $latest} {
            set latest $time
            set latest_pin "$kind $pin"
        }
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
            set earliest_pin "$kind $pin"
        }
    }
    set skew [expr {$latest - $earliest}]
    foreach {item value limit where} [list \
            insertion $latest $::limit_insertion "latest at $latest_pin" \
            skew $skew $::limit_skew "latest minus earliest at $earliest_pin"] {
        set verdict [expr {$value <= $limit ? "ok" : "fail"}]
        if {$verdict eq "fail"} { incr failed }
        puts [format "%s %s %s %.3f ns limit %.1f, %s %s" $clock_name $corner $item $value $limit $where $verdict]
    }
    foreach kind {register macro} {
        set times {}
        foreach {other pin time} $sinks {
            if {$other eq $kind} { lappend times $time }
        }
        if {[llength $times]} {
            puts [format "%s %s %s clock pins arrive %.3f to %.3f ns" $clock_name $corner $kind \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    return $failed
}

# A file of arrivals (clock, corner, kind, pin, time a line) is judged
# instead of a database, for the check's own bad-input cases.
if {$arrivals_file ne ""} {
    set sinks {}
    set channel [open $arrivals_file]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]] || [lindex $line 2] ni {register macro}} {
            fail "unparsed line in $arrivals_file: $line"
        }
        lassign $line clock_name line_corner kind pin time
        if {$line_corner ne $corner} continue
        dict lappend sinks $clock_name $kind $pin $time
    }
    close $channel
    if {[dict size $sinks] == 0} { fail "no arrivals at $corner in $arrivals_file" }
    set failed 0
    dict for {clock_name clock_sinks} $sinks {
        incr failed [judge $clock_name $corner $clock_sinks]
    }
    finish $failed
}

# libraries of the corner, the macros by their typical view
set lib_dir [setting CHECK_LIB_DIR]
foreach name [list sky130_fd_sc_hd__$corner sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C] {
    if {![file readable $lib_dir/$name.lib]} { fail "cannot read $lib_dir/$name.lib" }
    attempt { read_liberty $lib_dir/$name.lib }
}
set block [open_layout [setting CHECK_DB]]

# the constraints take their derates from the corner's role, and time the
# port budgets against the built tree
set sdc [setting CHECK_SDC]
if {![file readable $sdc]} { fail "cannot read $sdc" }
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
attempt { read_sdc $sdc }
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} { fail "cannot read $spef" }
    # the flow writes its SPEF with '|' as the divider, because names hold '/'
    attempt {
        set_hierarchy_separator |
        read_spef $spef
        set_hierarchy_separator /
    }
    puts "parasitics $spef"
} else {
    source [setting CHECK_RC_SCRIPT]
    estimate_parasitics -placement
    puts "parasitics estimated from placement, no SPEF given"
}

# On the trunk stage's database the trunk alone is wired, so its own
# extraction is read over the placement estimate of the leaf nets.
set trunk_spef [expr {[info exists ::env(CHECK_TRUNK_SPEF)] ? $::env(CHECK_TRUNK_SPEF) : ""}]
if {$trunk_spef ne ""} {
    if {$spef ne ""} { fail "CHECK_SPEF and CHECK_TRUNK_SPEF are both given" }
    if {![file readable $trunk_spef]} { fail "cannot read $trunk_spef" }
    set channel [open $trunk_spef]
    set nets [regexp -all -line {^\*D_NET } [read $channel]]
    close $channel
    if {$nets == 0} { fail "$trunk_spef holds no net" }
    attempt {
        set_hierarchy_separator |
        read_spef $trunk_spef
        set_hierarchy_separator /
    }
    puts "trunk parasitics of $nets nets from $trunk_spef over the placement estimate"
}

# every pin that the timer lists as unannotated must lie off the clock network
if {$spef ne ""} {
    sta::redirect_string_begin
    report_worst_slack -max
    sta::redirect_string_end
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set sections 0
    set missing 0
    foreach line [split [string trim $annotation] \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
            incr sections
            continue
        }
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set port [get_ports -quiet $name]
            if {$port eq ""} { fail "cannot read the annotation report line '$line'" }
            set pin [sta::get_port_pin $port]
            set net [get_nets -quiet $name]
        }
        # Only the clock network counts, and it is asked first, because
        # thousands of open outputs (Q_N, macro ports) are listed and looking
        # up the pins of their missing nets took minutes each corner.
        if {![sta::is_clock $pin]} continue
        # an output left open (the tree's dummy loads) has no wire to annotate
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
        if {$missing < 10} { puts "clock pin $name has no parasitics from $spef" }
        incr missing
    }
    if {$sections != 2} { fail "the annotation report has $sections of its two sections" }
    puts "clock pins without parasitics $missing [expr {$missing ? "fail" : "ok"}]"
    if {$missing} { finish 1 }
}

# Every pin of a clock's network, from its port through the tree buffers and
# clock gates down to the register, latch and SRAM clock pins.
proc network_pins {clock} {
    set pins {}
    set nets {}
    foreach source [get_property $clock sources] {
        lappend pins $source
        set net [get_nets -quiet [get_full_name $source]]
        if {$net ne ""} { lappend nets $net }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if {![sta::is_clock $output]} continue
                # an open output (the tree's dummy loads) gives a null net
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} { lappend nets $next }
            }
        }
    }
    return [lsort -unique $pins]
}

proc transition {pin} {
    set worst 0.0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value]} { fail "no $edge transition at [get_full_name $pin] ($value)" }
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

proc judge_transition {clock_name corner pins} {
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach pin $pins {
        set value [transition $pin]
        if {$value > $worst} {
            set worst $value
            set worst_pin [get_full_name $pin]
        }
        if {$value > $::limit_transition} { lappend over [list [get_full_name $pin] $value] }
    }
    foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
        puts [format "%s %s pin %s transition %.3f ns over %.1f" $clock_name $corner {*}$item $::limit_transition]
    }
    set verdict [expr {[llength $over] ? "fail" : "ok"}]
    puts [format "%s %s transition %.3f ns limit %.1f, worst of %d network pins at %s, %d over %s" \
        $clock_name $corner $worst $::limit_transition [llength $pins] $worst_pin [llength $over] $verdict]
    return [expr {[llength $over] != 0}]
}

set failed 0
foreach clock_name $judged {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        puts "$clock_name $corner not defined by $sdc fail"
        incr failed
        continue
    }

    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    set falling [all_registers -fall_clock $clock_name -edge_triggered -clock_pins]
    set falling_registers 0
    foreach pin $falling {
        if {$pin in $registers} { incr falling_registers }
    }
    if {[llength $registers] == 0 || $falling_registers} {
        puts "$clock_name $corner registers [llength $registers], on the falling edge $falling_registers fail"
        incr failed
        continue
    }
    puts "$clock_name $corner registers [llength $registers], macro clock pins [llength $macros]"

    # a tree is built when no register hangs on the net of the clock port
    set root_pins 0
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_register_clock]} { incr root_pins }
        }
    }
    if {$root_pins} { incr failed }
    puts "$clock_name $corner register clock pins on the root net $root_pins [expr {$root_pins ? "fail" : "ok"}]"

    set sinks {}
    foreach pin $registers {
        lappend sinks register [get_full_name $pin] [arrival $pin rise]
    }
    foreach pin $macros {
        lappend sinks macro [get_full_name $pin] [arrival $pin rise]
    }
    incr failed [judge $clock_name $corner $sinks]
    incr failed [judge_transition $clock_name $corner [network_pins $clock]]
}
finish $failed
