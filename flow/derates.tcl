#!/usr/bin/env tclsh
# The long-life derates of a corner role, carried into Liberty copies.
#
# OpenSTA's derates hold for a whole session. The flow's stages that time
# both corners in one session read constraints/func.sdc once, for the slow
# role, so the fast corner was timed with the slow role's late cell derate
# (1.113 against the 1.05 that the sign-off gives it), and the tree stage's
# hold repair buffered endpoints that the sign-off passes (run hold_trace).
# In those sessions the fast corner therefore reads Liberty copies whose
# cell delays are scaled by the fast role's derate over the slow role's,
# late and early, so that with the SDC's derates on top each corner gets its
# own role's (flow/stages.tcl, open_corners). The slow corner keeps the
# plain views and the SDC's derates, as in the sign-off. The hand-off views
# are written from copies with a role's whole derates (flow/handoff.tcl).
#
# The factors are read from the SDC itself, evaluated for the role with every
# command but set_timing_derate and get_lib_cells stubbed, so that the SDC
# stays the one place that states them. A derate this script cannot place
# (a flag it does not know, an object that is not a library-cell pattern, a
# missing late or early cell derate) stops it.
#
# usage: tclsh flow/derates.tcl SDC ROLE[/BASE_ROLE] OUT_DIR LIB...
#   writes OUT_DIR/<name>_late.lib and OUT_DIR/<name>_early.lib for each LIB,
#   with ROLE's cell derates, or with ROLE's over BASE_ROLE's

# {late|early {cell|net {objects factor}}} of the SDC under the role; objects
# is "" for a derate on the whole design
proc sdc_derates {sdc role} {
    set child [interp create]
    $child eval {
        proc unknown {args} { return "" }
        proc source {args} { return "" }
        proc get_lib_cells {patterns} { return [list lib_cells $patterns] }
    }
    $child alias set_timing_derate record_derate
    set ::recorded {}
    set saved [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
    set ::env(SIGNOFF_ROLE) $role
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set failed [catch {$child eval $text} message]
    if {$saved eq ""} { unset ::env(SIGNOFF_ROLE) } else { set ::env(SIGNOFF_ROLE) $saved }
    interp delete $child
    if {$failed} { error "$sdc could not be evaluated for role $role: $message" }
    foreach side {late early} {
        if {![dict exists $::recorded $side cell ""]} { error "$sdc gives no $side cell derate for role $role" }
    }
    return $::recorded
}

proc record_derate {args} {
    set side ""
    set kind ""
    set rest {}
    foreach word $args {
        switch -- $word {
            -late { set side late }
            -early { set side early }
            -cell_delay { set kind cell }
            -net_delay { set kind net }
            default {
                if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                    error "set_timing_derate flag $word is not handled"
                }
                lappend rest $word
            }
        }
    }
    if {$side eq "" || $kind eq ""} { error "set_timing_derate $args: no -late or -early, or no -cell_delay or -net_delay" }
    set factor [lindex $rest 0]
    if {![string is double -strict $factor]} { error "set_timing_derate $args: no factor" }
    set objects ""
    if {[llength $rest] == 2} {
        lassign [lindex $rest 1] type patterns
        if {$type ne "lib_cells" || $kind ne "cell"} { error "set_timing_derate $args: objects other than library cells" }
        set objects $patterns
    } elseif {[llength $rest] > 2} {
        error "set_timing_derate $args: more than one object list"
    }
    dict set ::recorded $side $kind $objects $factor
}

# the cell derate of a side for one library file: the factor of the first
# library-cell pattern whose cell name begins the file's name, or else the
# design's
proc lib_factor {derates side lib} {
    set name [file rootname [file tail $lib]]
    dict for {objects factor} [dict get $derates $side cell] {
        foreach pattern $objects {
            set cell [lindex [split $pattern /] end]
            if {[string first $cell $name] == 0} { return $factor }
        }
    }
    return [dict get $derates $side cell ""]
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {[llength $argv] < 4} {
        puts stderr "usage: tclsh flow/derates.tcl SDC ROLE OUT_DIR LIB..."
        exit 2
    }
    set libs [lassign $argv sdc roles out]
    if {[catch {
        lassign [split $roles /] role base
        set derates [sdc_derates $sdc $role]
        if {$base ne ""} { set base_derates [sdc_derates $sdc $base] }
        file mkdir $out
        set scaler [file join [file dirname [info script]] derate_lib.tcl]
        foreach lib $libs {
            set name [file rootname [file tail $lib]]
            foreach side {late early} {
                set factor [lib_factor $derates $side $lib]
                if {$base ne ""} { set factor [expr {$factor / [lib_factor $base_derates $side $lib]}] }
                exec tclsh $scaler $lib [file join $out ${name}_$side.lib] $factor
                puts "derates: $roles $side $name [format %.6f $factor]"
            }
        }
    } message]} {
        puts "derates: $message"
        puts FAIL
        exit 1
    }
}
