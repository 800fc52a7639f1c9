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

proc run {log args} {
    set status [catch {exec {*}$args >& $log} message options]
    if {$status == 0} { return 0 }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} { return [lindex $code 2] }
    puts "error: $message"
    return 1
}

proc read_figures {path} {
    set figures {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        lappend figures $line
    }
    close $channel
    return $figures
}

foreach name {TIMING_CORNER TIMING_DB TIMING_SDC TIMING_MODEL TIMING_LIB_DIR TIMING_RC_SCRIPT TIMING_REPORT TIMING_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
foreach tool {openroad sta} {
    if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}
foreach name {TIMING_DB TIMING_SDC TIMING_MODEL} {
    if {![file readable $env($name)]} { fail "cannot read $env($name)" }
}
set corner $env(TIMING_CORNER)
set out [file normalize $env(TIMING_OUT)]
set tolerance [expr {[info exists env(TIMING_TOLERANCE)] ? $env(TIMING_TOLERANCE) : 0.1}]
file mkdir $out

# a sample of each interface, with the clock of its budget
set ports {
    eq_valid:clk eq_data[0]:clk eq_data[35]:clk eq_data[71]:clk eq_ready:clk
    dec_ready:clk dec_valid:clk dec_last:clk dec_data[0]:clk dec_data[47]:clk
    apb_psel:pclk apb_penable:pclk apb_pwrite:pclk apb_paddr[0]:pclk apb_pwdata[0]:pclk apb_pwdata[30]:pclk
    apb_prdata[0]:pclk apb_prdata[30]:pclk apb_pready:pclk apb_pslverr:pclk apb_irq:pclk
}
set sram_libs [lmap master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    string cat $env(TIMING_LIB_DIR)/${master}_TT_1p8V_25C.lib
}]
set cell_lib $env(TIMING_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
set env(TIMING_PORTS) $ports
set env(TIMING_LOAD) 0.010
set env(SIGNOFF_ROLE) [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]

# flat timing of the block's database at this corner, with its SDC's derates
set env(TIMING_SIDE) flat
set env(TIMING_FIGURES) $out/flat.txt
set env(TIMING_LIBS) [list $cell_lib {*}$sram_libs]
if {[run $out/flat.log openroad -no_init -no_splash -exit -threads 4 $here/port_timing.tcl]} {
    fail "flat timing stopped, see $out/flat.log"
}
set flat [read_figures $out/flat.txt]

# model timing of the Liberty view, in a wrapper that passes every port through
set buses {}
array set highest {}
foreach line $flat {
    if {![regexp {^port (\S+) (input|output)$} $line -> name direction]} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict set buses $base $direction
        set highest($base) [expr {max($bit, [info exists highest($base)] ? $highest($base) : 0)}]
    } else {
        dict set buses $name $direction
    }
}
if {[dict size $buses] == 0} { fail "the flat run listed no ports" }
set declarations {}
set connections {}
dict for {name direction} $buses {
    set range [expr {[info exists highest($name)] ? "\[$highest($name):0\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set channel [open $out/model_top.v w]
puts $channel "module model_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  nakhodka_drm u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

set clocks {}
foreach line $flat {
    if {[regexp {^clock (\S+) ([0-9.]+)$} $line -> name period]} { lappend clocks $name $period }
}
set env(TIMING_SIDE) model
set env(TIMING_FIGURES) $out/model.txt
set env(TIMING_WRAPPER) $out/model_top.v
set env(TIMING_CLOCKS) $clocks
if {[run $out/model.log sta -no_init -no_splash -exit $here/port_timing.tcl]} {
    fail "model timing stopped, see $out/model.log"
}
set model [read_figures $out/model.txt]

# comparison
array set flat_value {}
foreach line $flat {
    if {[regexp {^figure (\S+) (\S+) (\S+)$} $line -> port kind value]} { set flat_value($port,$kind) $value }
}
set report [open $env(TIMING_REPORT) w]
puts $report "corner $corner, model $env(TIMING_MODEL), tolerance $tolerance ns"
puts $report "flat parasitics [lrange [lindex $flat 0] 3 end]"
puts $report [format "%-16s %-20s %9s %9s %9s" port figure flat model difference]
set failed 0
set compared 0
set unjudged 0
foreach line $model {
    if {[regexp {^figure (\S+) missing$} $line -> port]} {
        puts $report "$port missing in the model fail"
        incr failed
        continue
    }
    if {![regexp {^figure (\S+) (\S+) (\S+)$} $line -> port kind value]} continue
    if {![info exists flat_value($port,$kind)]} {
        puts $report "$port $kind not measured flat fail"
        incr failed
        continue
    }
    set reference $flat_value($port,$kind)
    if {$reference eq "none" || $value eq "none"} {
        set verdict [expr {$reference eq $value ? "no path" : "path on one side only fail"}]
        puts $report [format "%-16s %-20s %9s %9s           %s" $port $kind $reference $value $verdict]
        if {[string match *fail $verdict]} { incr failed }
        continue
    }
    set difference [expr {$value - $reference}]
    set verdict [expr {abs($difference) <= $tolerance ? "ok" : "fail"}]
    if {$kind eq "clock_to_output_min"} {
        set verdict "not judged, the model has one clock-to-output table"
        incr unjudged
    }
    puts $report [format "%-16s %-20s %9.3f %9.3f %+9.3f %s" $port $kind $reference $value $difference $verdict]
    if {$verdict eq "fail"} { incr failed }
    if {$verdict eq "ok" || $verdict eq "fail"} { incr compared }
}
if {$compared == 0} {
    puts $report "no figure compared fail"
    incr failed
}
puts $report "$compared figures compared, $failed faults, $unjudged minimum clock-to-output figures not judged"
close $report

set channel [open $env(TIMING_REPORT)]
puts -nonewline [read $channel]
close $channel
finish $failed
