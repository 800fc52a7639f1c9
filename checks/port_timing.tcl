proc fail {message} {
    puts "error: $message"
    puts FAIL
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

set side [setting TIMING_SIDE]
set out [setting TIMING_FIGURES]
set sampled [setting TIMING_PORTS]
set load [setting TIMING_LOAD]

if {$side eq "flat"} {
    foreach lib [setting TIMING_LIBS] {
        if {[catch {read_liberty $lib} message]} { fail $message }
    }
    if {[catch {read_db [setting TIMING_DB]} message]} { fail $message }
    set ::clock_tree_built 1
    if {[catch {read_sdc [setting TIMING_SDC]} message]} { fail $message }
    set_propagated_clock [all_clocks]
    if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
        set_hierarchy_separator |
        if {[catch {read_spef $::env(TIMING_SPEF)} message]} { fail $message }
        set_hierarchy_separator /
        set parasitics "extracted, $::env(TIMING_SPEF)"
    } else {
        source [setting TIMING_RC_SCRIPT]
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
} else {
    if {[catch {
        read_liberty [setting TIMING_MODEL]
        read_verilog [setting TIMING_WRAPPER]
        link_design model_top
    } message]} { fail $message }
    foreach {name period} [setting TIMING_CLOCKS] {
        create_clock -name $name -period $period [get_ports $name]
    }
    set_propagated_clock [all_clocks]
    set parasitics "none, the model's arcs"
}

# Uncertainty belongs to the parent's constraints, so both sides time without it.
set_clock_uncertainty 0 [all_clocks]

set channel [open $out w]
puts $channel "side $side parasitics $parasitics"
if {$side eq "flat"} {
    foreach clock [all_clocks] {
        puts $channel "clock [get_name $clock] [get_property $clock period]"
    }
    foreach port [get_ports *] {
        puts $channel "port [get_name $port] [get_property $port direction]"
    }
}

# Each figure is taken right after its search, because a later search frees the path.
proc slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} { return "" }
    return [get_property [lindex $paths 0] slack]
}

# register paths only, since apb_pslverr also has a combinational path from
# apb_psel and apb_penable
if {$side eq "flat"} {
    set register_data [all_registers -data_pins]
    set register_clocks [all_registers -clock_pins]
}

foreach item $sampled {
    lassign [split $item :] name clock_name
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        puts $channel "figure $name missing"
        continue
    }
    set period [get_property [get_clocks $clock_name] period]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock_name $port
        set ends [expr {$side eq "flat" ? $register_data : [get_pins u_block/$name]}]
        set setup [slack -from $port -to $ends -path_delay max]
        set hold [slack -from $port -to $ends -path_delay min]
        puts $channel "figure $name setup [expr {$setup eq "" ? "none" : [format %.4f [expr {$period - $setup}]]}]"
        puts $channel "figure $name hold [expr {$hold eq "" ? "none" : [format %.4f [expr {-$hold}]]}]"
    } else {
        set_output_delay 0 -clock $clock_name $port
        set_load $load $port
        set starts [expr {$side eq "flat" ? $register_clocks : [get_pins u_block/$clock_name]}]
        set latest [slack -from $starts -to $port -path_delay max]
        set earliest [slack -from $starts -to $port -path_delay min]
        puts $channel "figure $name clock_to_output_max [expr {$latest eq "" ? "none" : [format %.4f [expr {$period - $latest}]]}]"
        puts $channel "figure $name clock_to_output_min [expr {$earliest eq "" ? "none" : [format %.4f $earliest]}]"
    }
}
close $channel
puts "port timing: $side figures in $out"
puts PASS
