#!/usr/bin/env tclsh
# write_timing_model sets the SDC's derates aside, so the hand-off views are
# written from Liberty copies whose cell delays carry them. Transitions and
# timing checks stay as they are, as set_timing_derate -cell_delay leaves them.

lassign $argv in out factor
if {$in eq "" || $out eq "" || ![string is double -strict $factor]} {
    puts stderr "usage: tclsh flow/derate_lib.tcl IN OUT FACTOR"
    exit 2
}
set number {[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?}

set input [open $in r]
set output [open $out.tmp w]
set depth 0
set group_depth -1
set in_values 0
set scaled 0
while {[gets $input line] >= 0} {
    if {$group_depth < 0 && [regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
        set group_depth $depth
    }
    if {$group_depth >= 0 && !$in_values && [regexp {^\s*values\s*\(} $line]} {
        set in_values 1
    }
    if {$in_values} {
        set rebuilt ""
        set last 0
        foreach span [regexp -all -inline -indices $number $line] {
            lassign $span first end
            append rebuilt [string range $line $last [expr {$first - 1}]]
            append rebuilt [format %.7f [expr {[string range $line $first $end] * $factor}]]
            set last [expr {$end + 1}]
        }
        set line "$rebuilt[string range $line $last end]"
        incr scaled
        if {[string first ")" $line] >= 0} { set in_values 0 }
    }
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {$group_depth >= 0 && $depth <= $group_depth} { set group_depth -1 }
    puts $output $line
}
close $input
close $output
file rename -force $out.tmp $out
puts "derate_lib: [file tail $in] cell delays times $factor, $scaled table lines"
