set build $::env(FLOW_BUILD)
set longlife $::env(LONGLIFE_DIR)

# the SRAM views with the bus pins lifted to the data limit, for the flow stages only
set sram_lift $build/sram_lift
set slow_libs [list \
    $longlife/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $sram_lift/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $sram_lift/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/sky130hd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set combiner_master sky130_sram_2kbyte_1rw1r_32x512_8
set bank_master sky130_sram_1kbyte_1rw1r_8x1024_8

proc open_stage {name} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb.tmp
    file rename -force $::build/$name.odb.tmp $::build/$name.odb
}

# single instance of a master by name pattern, so that no full path is written down
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# lower left corner at x y, placed as given and not snapped to pin tracks
proc place_at {inst orient x y} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_property {name {value ""}} {
    set block [ord::get_db_block]
    if {$value ne ""} {
        odb::dbDoubleProperty_create $block $name $value
        return $value
    }
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} {
        error "the database has no property $name"
    }
    return [$property getValue]
}

# equalizer west and decoder east at spine height, APB inputs, clocks and
# test, and APB outputs south in the three wide channels, west to east
proc constrain_pins {spine_low spine_high south_spans} {
    set groups {west {} east {} apb_in {} test {} apb_out {}}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[$term getFirstPinPlacementStatus] in {FIRM LOCKED}} continue
        if {[string match eq_* $name]} {
            dict lappend groups west $name
        } elseif {[string match dec_* $name]} {
            dict lappend groups east $name
        } elseif {[regexp {^apb_p(sel|enable|write|addr|wdata)} $name]} {
            dict lappend groups apb_in $name
        } elseif {[string match apb_* $name]} {
            dict lappend groups apb_out $name
        } else {
            dict lappend groups test $name
        }
    }
    set low [format %.2f $spine_low]
    set high [format %.2f $spine_high]
    set_io_pin_constraint -pin_names [dict get $groups west] -region left:$low-$high
    set_io_pin_constraint -pin_names [dict get $groups east] -region right:$low-$high
    foreach group {apb_in test apb_out} span $south_spans {
        lassign $span from to
        set_io_pin_constraint -pin_names [dict get $groups $group] -region bottom:[format %.2f $from]-[format %.2f $to]
    }
}
