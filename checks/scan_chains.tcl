proc fail {message} {
    puts "error: $message"
    puts FAIL
    exit 1
}

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spit {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

foreach name {SCAN_NETLIST SCAN_TOP SCAN_LIBERTY SCAN_CHAINS SCAN_OUT SCAN_MODELS SCAN_SRAM_DIR SCAN_CELL_LEF SCAN_CLOCKS SCAN_RESETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set netlist $::env(SCAN_NETLIST)
set top $::env(SCAN_TOP)
set chains $::env(SCAN_CHAINS)
set out_dir $::env(SCAN_OUT)
set failed 0

foreach path [list $netlist $::env(SCAN_LIBERTY) $::env(SCAN_CELL_LEF) {*}$::env(SCAN_MODELS)] {
    if {![file readable $path]} { fail "cannot read $path" }
}
if {[catch {
    read_liberty $::env(SCAN_LIBERTY)
    read_verilog $netlist
    link_design $top
} message]} {
    fail $message
}

# a model for every master
set defined {}
foreach path [list $netlist {*}$::env(SCAN_MODELS)] {
    foreach {- name} [regexp -all -inline -line {^\s*module\s+([\w$]+)} [slurp $path]] {
        dict set defined $name 1
    }
}
set masters {}
foreach cell [get_cells -hierarchical *] {
    dict incr masters [get_property $cell ref_name]
}

# the kit gives taps and fill no Liberty view, so a portless module stands in for them
set lef [slurp $::env(SCAN_CELL_LEF)]
set sram_models {}
set physical ""
dict for {master count} $masters {
    if {[dict exists $defined $master]} continue
    set sram $::env(SCAN_SRAM_DIR)/$master.v
    if {[file readable $sram]} {
        lappend sram_models $sram
        puts "model $master $sram"
    } elseif {[regexp "\nMACRO $master\\s*\n(.*?)\nEND $master\\s*\n" $lef -> body]
            && [regexp {CLASS\s+CORE\s+(WELLTAP|SPACER)\s*;} $body]
            && ![regexp {USE\s+(SIGNAL|CLOCK)\s*;} $body]} {
        append physical "module $master;\nendmodule\n\n"
        puts "model $master portless, $count instances"
    } else {
        puts "model $master missing, $count instances fail"
        incr failed
    }
}
spit $out_dir/physical_cells.v $physical
spit $out_dir/sram_models.txt [join $sram_models \n]

# buffer, inverter, latch or scan flop, by master
set roles {}
proc role {cell} {
    set master [get_property $cell ref_name]
    if {![dict exists $::roles $master]} {
        set lib_cell [get_lib_cells -quiet */$master]
        if {$lib_cell eq ""} {
            set role other
        } elseif {[get_property $lib_cell is_buffer]} {
            set role buffer
        } elseif {[get_property $lib_cell is_inverter]} {
            set role inverter
        } elseif {[get_lib_pins -quiet */$master/SCD] ne ""} {
            set role flop
        } elseif {[get_lib_pins -quiet */$master/D] ne ""
                && [get_lib_pins -quiet */$master/GATE*] ne ""} {
            set role latch
        } elseif {[string match *__and2_\[0-9\]* $master]} {
            set role and
        } else {
            set role other
        }
        dict set ::roles $master $role
    }
    return [dict get $::roles $master]
}

# whether a net is a port's, directly or behind buffers
proc from_port {net name} {
    while {1} {
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_full_name $port] eq $name} { return 1 }
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [role [get_cells -of_objects $driver]] ne "buffer"} { return 0 }
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} { return 0 }
    }
}

# Scan flops and scan outputs that a net reaches, through buffers, inverters,
# lockup latches and the and2 gates that test_mode opens. A lockup latch
# passes data in the same cycle, so it adds no shift to the chain.
proc reached {net polarity} {
    set found {}
    set frontier [list [list $net $polarity]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item net sense
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            switch [role $cell] {
                flop {
                    if {[get_property $pin lib_pin_name] eq "SCD"} { lappend found [list flop $cell $sense] }
                }
                buffer - inverter {
                    set flip [expr {[role $cell] eq "inverter"}]
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        set next [get_nets -quiet -of_objects $output]
                        if {$next ne ""} { lappend frontier [list $next [expr {$sense ^ $flip}]] }
                    }
                }
                and {
                    set other [get_pins -of_objects $cell -filter "direction == input"]
                    set other [lsearch -all -inline -not -exact $other $pin]
                    set other_net [get_nets -quiet -of_objects $other]
                    if {[llength $other] != 1 || $other_net eq "" || ![from_port $other_net test_mode]} continue
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        set next [get_nets -quiet -of_objects $output]
                        if {$next ne ""} { lappend frontier [list $next $sense] }
                    }
                }
                latch {
                    if {[get_property $pin lib_pin_name] ne "D"} continue
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        set next [get_nets -quiet -of_objects $output]
                        set flip [expr {[get_property $output lib_pin_name] eq "Q_N"}]
                        if {$next ne ""} { lappend frontier [list $next [expr {$sense ^ $flip}]] }
                    }
                }
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            set name [get_full_name $port]
            if {[string match {scan_out\[*\]} $name]} { lappend found [list port $name $sense] }
        }
    }
    return $found
}

# walk each chain from scan_in to scan_out, counting flops and inversions
set lengths {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set walk {}
    set in_net [get_nets -quiet "scan_in\[$chain\]"]
    if {$in_net ne ""} { lappend walk [list $in_net 0] }
    set length 0
    set polarity 0
    set last "scan_in\[$chain\]"
    set visited {}
    while {1} {
        set found {}
        foreach item $walk {
            lappend found {*}[reached {*}$item]
        }
        if {[llength $found] != 1} {
            set verdict "breaks after $last, which reaches [llength $found] scan inputs"
            break
        }
        lassign [lindex $found 0] kind object polarity
        if {$kind eq "port"} {
            set verdict [expr {$object eq "scan_out\[$chain\]" ? "ok" : "ends at $object"}]
            break
        }
        if {[dict exists $visited $object]} {
            set verdict "loops back to [get_full_name $object]"
            break
        }
        dict set visited $object 1
        incr length
        set last [get_full_name $object]
        set walk {}
        foreach output [get_pins -of_objects $object -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} continue
            lappend walk [list $net [expr {$polarity ^ ([get_property $output lib_pin_name] eq "Q_N")}]]
        }
    }
    if {$verdict eq "ok"} {
        puts "chain $chain length $length inverted $polarity ok"
    } else {
        puts "chain $chain length $length $verdict fail"
        incr failed
    }
    lappend lengths $length
    lappend inversions [expr {$verdict eq "ok" ? $polarity : 0}]
}

# chain table and instance for the testbench
set table "localparam int CHAINS = $chains;\n"
append table "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
append table "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};\n"
spit $out_dir/scan_chains.svh $table

# clocks on the shift clock, active-low resets held high, scan_en and
# test_mode from the testbench and every other input low
set clocks $::env(SCAN_CLOCKS)
set resets $::env(SCAN_RESETS)
set connections {}
set buses {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[\d+\]$} $name {} base
    if {[dict exists $buses $base]} continue
    dict set buses $base 1
    if {[get_property $port direction] ne "input"} {
        if {$base eq "scan_out"} { lappend connections ".scan_out(PREFIXscan_out)" }
        continue
    }
    if {$base in $clocks} {
        lappend connections ".$base\(shift_clock)"
    } elseif {$base in $resets} {
        lappend connections ".$base\(1'b1)"
    } elseif {$base in {test_mode scan_en}} {
        lappend connections ".$base\($base)"
    } elseif {$base eq "scan_in"} {
        lappend connections ".scan_in(PREFIXscan_in)"
    } else {
        lappend connections ".$base\('0)"
    }
}

# A twin copy with its own scan_in and scan_out runs beside dut. Scan does
# not load the SRAM contents, so two passes through one copy would start the
# functional phase from different memory.
set instances ""
foreach {instance prefix} {dut "" twin twin_} {
    set ports [string map [list PREFIX $prefix] [join $connections ",\n    "]]
    append instances "$top $instance (\n    $ports\n);\n"
}
spit $out_dir/scan_dut.svh $instances

puts [expr {$failed ? "FAIL" : "PASS"}]
exit [expr {$failed != 0}]
