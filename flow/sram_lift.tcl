#!/usr/bin/env tclsh
# The SRAM views limit the address and mask pins to 0.04 ns, which no cell
# meets, and repair_design stops on them at the slow corner (RSZ-0090). The
# flow stages read these copies with the pins at the 1.0 ns data limit, and
# sign-off holds the same pins to that limit as listed macro pins.

lassign $argv longlife out_dir
if {$longlife eq "" || $out_dir eq ""} {
    puts stderr "usage: tclsh flow/sram_lift.tcl LONGLIFE_DIR OUT_DIR"
    exit 2
}
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set data_slew 1.0
set pattern {^(\s*max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$}

file mkdir $out_dir/lib
set lifted {}
foreach sram $srams {
    set name ${sram}_TT_1p8V_25C.lib
    set channel [open $longlife/lib/$name r]
    set text [read $channel]
    close $channel

    set group ""
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:bus|pin)\s*\(\s*([A-Za-z0-9_]+)} $line -> found]} {
            set group $found
        }
        if {[regexp $pattern $line -> head value tail] && $value < $data_slew} {
            set line "$head$data_slew$tail"
            lappend lifted "$sram $group\[*\] $value $data_slew"
        }
        lappend lines $line
    }

    set channel [open $out_dir/lib/$name.tmp w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file rename -force $out_dir/lib/$name.tmp $out_dir/lib/$name
}

set channel [open $out_dir/lifted_pins.txt w]
foreach entry $lifted {
    puts $channel $entry
    puts "sram_lift: [join [lrange $entry 0 1]] max_transition [lindex $entry 2] lifted to $data_slew ns"
}
close $channel
