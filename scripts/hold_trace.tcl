# Hold trace: the endpoints that the tree stage's hold repair buffers, read
# on the tree before repair (TREE_ONLY=1 saves it as 4_2_tree) at the fast
# corner alone, with placement parasitics and the flow's constraints
# (scan_en free), with the derates of TRACE_ROLE. Prints one line an endpoint and a count by kind:
# scan shift (SCD pin), input port, register to register.
foreach name {FLOW_BUILD LONGLIFE_DIR TRACE_DB TRACE_OUT TRACE_ROLE} {
    if {![info exists ::env($name)]} { error "hold trace: $name is not set" }
}
source flow/setup.tcl
source flow/stages.tcl
foreach lib $::fast_libs { read_liberty $lib }
read_db $::build/$::env(TRACE_DB).odb
set ::clock_tree_built 1
# fast: the derates that sign-off gives this corner; slow: those that the
# flow gave it before its fast-corner library copies (flow/derates.tcl)
if {$::env(TRACE_ROLE) ni {fast slow}} { error "hold trace: TRACE_ROLE is $::env(TRACE_ROLE), not fast or slow" }
set ::env(SIGNOFF_ROLE) $::env(TRACE_ROLE)
read_flow_constraints
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# the tree stage's hold margin
set margin 0.12
proc clock_arrival {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} { return "-" }
    set pin [sta::find_pin [string range $pin_name 0 $slash]CLK]
    if {$pin eq "NULL" || $pin eq ""} { return "-" }
    return [format %.3f [get_property $pin arrival_min_rise]]
}
set kinds [dict create scan_shift 0 input_port 0 register 0]
set channel [open $::env(TRACE_OUT) w]
puts $channel "# slack launch_clock capture_clock kind startpoint endpoint (ns, ff_n40C_1v95, placement parasitics)"
# the path ends are read out first, since an arrival query frees them
set ends {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach item $ends {
    lassign $item slack start end
    if {[string match */SCD $end]} {
        set kind scan_shift
    } elseif {[string first / $start] < 0} {
        set kind input_port
    } else {
        set kind register
    }
    dict incr kinds $kind
    puts $channel [format "%.3f %s %s %s %s %s" $slack [clock_arrival $start] [clock_arrival $end] $kind $start $end]
}
close $channel
set total [tcl::mathop::+ {*}[dict values $kinds]]
puts "hold trace: $total endpoints under $margin ns at ff, $::env(TRACE_ROLE) derates: [join [lmap {kind count} $kinds {list $kind $count}] {, }]"
