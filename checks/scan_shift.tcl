#!/usr/bin/env tclsh
set here [file dirname [file normalize [info script]]]

proc finish {failed} {
    puts [expr {$failed ? "FAIL" : "PASS"}]
    exit [expr {$failed != 0}]
}

proc fail {message} {
    puts "error: $message"
    finish 1
}

# run a tool with its output in a log, and give back the exit status
proc run {log args} {
    set status [catch {exec {*}$args >& $log} message options]
    if {$status == 0} { return 0 }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} { return [lindex $code 2] }
    puts "error: $message"
    return 1
}

proc lines {path pattern} {
    set channel [open $path r]
    set found [lsearch -all -inline -regexp [split [read $channel] \n] $pattern]
    close $channel
    return $found
}

foreach name {SCAN_NETLIST SCAN_TOP SCAN_LIBERTY SCAN_CHAINS SCAN_OUT SCAN_SRAM_DIR SCAN_CELL_LEF} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
foreach tool {yosys sta verilator} {
    if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}
set netlist [file normalize $env(SCAN_NETLIST)]
set chains $env(SCAN_CHAINS)
set out_dir [file normalize $env(SCAN_OUT)]
if {![file readable $netlist]} { fail "cannot read $netlist" }
if {![file readable $env(SCAN_LIBERTY)]} { fail "cannot read $env(SCAN_LIBERTY)" }
file mkdir $out_dir

# cell models from Liberty
set cells $out_dir/cells.v
if {[run $out_dir/yosys.log yosys -q -p "read_liberty -ignore_miss_func $env(SCAN_LIBERTY); write_verilog -noattr $cells"]} {
    fail "yosys could not write cell models, see $out_dir/yosys.log"
}
puts "models [llength [lines $cells {^module }]] cells from $env(SCAN_LIBERTY)"

# chains from the netlist
set env(SCAN_NETLIST) $netlist
set env(SCAN_OUT) $out_dir
set env(SCAN_MODELS) [list $cells $here/sky130_clock_gates.v]
set status [run $out_dir/chains.log sta -no_init -no_splash -exit $here/scan_chains.tcl]
foreach line [lines $out_dir/chains.log {^(chain|model|error:) }] {
    if {![string match "model *" $line] || [string match "* fail" $line]} { puts "trace $line" }
}
if {$status || [lindex [lines $out_dir/chains.log {^(PASS|FAIL)$}] end] ne "PASS"} {
    fail "the chains could not be traced, see $out_dir/chains.log"
}

# lengths against the flow's own chain report
if {[info exists env(SCAN_REPORT)] && $env(SCAN_REPORT) ne ""} {
    if {![file readable $env(SCAN_REPORT)]} { fail "cannot read the chain report $env(SCAN_REPORT)" }
    set reported {}
    foreach line [lines $env(SCAN_REPORT) {.}] {
        if {[regexp {^chain (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$} $line -> chain length in out]} {
            if {$in != $chain || $out != $chain} { fail "chain $chain runs from scan_in\[$in\] to scan_out\[$out\] in $env(SCAN_REPORT)" }
            dict set reported $chain $length
        } elseif {![regexp {^\d+ (\d+|-) \S+ \S+ \S+$} $line]} {
            fail "cannot read the line '$line' of $env(SCAN_REPORT)"
        }
    }
    set mismatches 0
    foreach line [lines $out_dir/chains.log {^chain \d+ }] {
        regexp {^chain (\d+) length (\d+)} $line -> chain length
        set listed [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : "none"}]
        if {$listed ne $length} {
            puts "report chain $chain length $listed in $env(SCAN_REPORT), $length in the netlist fail"
            incr mismatches
        }
    }
    if {[dict size $reported] != $chains || $mismatches} {
        fail "the netlist's chains differ from $env(SCAN_REPORT)"
    }
    puts "report $env(SCAN_REPORT) gives the same $chains chain lengths"
}

# simulation
set srams [lines $out_dir/sram_models.txt {\S}]
set sources [list {*}$env(SCAN_MODELS) $out_dir/physical_cells.v {*}$srams $netlist $here/scan_shift_tb.sv]
set build_log $out_dir/verilator.log
if {[run $build_log verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module scan_shift_tb -Mdir $out_dir/obj -I$out_dir -o scan_shift_sim {*}$sources]} {
    foreach line [lrange [lines $build_log {^%Error}] 0 2] { puts $line }
    fail "verilator could not build the simulation, see $build_log"
}
set sim_log $out_dir/simulation.log
if {[run $sim_log $out_dir/obj/scan_shift_sim]} {
    fail "the simulation stopped with an error, see $sim_log"
}

# shift results, then functional results, one line per chain each
set failed 0
foreach {pattern kind} {{^chain \d+ } shift {^functional chain \d+ } functional} {
    set results [lines $sim_log $pattern]
    foreach line $results {
        puts $line
        if {![string match "* ok" $line]} { incr failed }
    }
    if {[llength $results] != $chains} {
        puts "error: [llength $results] $kind chain results in $sim_log, expected $chains"
        incr failed
    }
}
finish $failed
