# the supply rules of the power grid stage, for databases read from DEF
proc connect_supplies {} {
    add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
    add_global_connection -net VPWR -pin_pattern {^VPB$}
    add_global_connection -net VPWR -pin_pattern {^vccd1$}
    add_global_connection -net VGND -pin_pattern {^VGND$} -ground
    add_global_connection -net VGND -pin_pattern {^VNB$}
    add_global_connection -net VGND -pin_pattern {^vssd1$}
    global_connect
}

# Setup at ss_100C_1v60 and hold at both corners. The SRAMs have only a
# typical view, which the SDC derates.
set fast_libs [list \
    $longlife/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    $sram_lift/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $sram_lift/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib]

# OpenSTA's derates hold for the whole session, and the SDC is read for the
# slow role. The fast corner therefore reads Liberty copies scaled by the
# fast role's cell derates over the slow role's (flow/derates.tcl, written by
# make into build/flow/derated/fast_over_slow), late for the max and early
# for the min analysis, so that with the SDC's derates on top it is timed
# with its own role's, as in the sign-off. Read with the SDC's derates alone,
# the fast corner took the slow role's late derate (run hold_trace).
source flow/derates.tcl
proc open_corners {name} {
    define_corners ss_100C_1v60 ff_n40C_1v95
    foreach lib $::slow_libs {
        read_liberty -corner ss_100C_1v60 $lib
    }
    foreach lib $::fast_libs {
        set base [file rootname [file tail $lib]]
        foreach {side min_max} {late -max early -min} {
            set copy $::build/derated/fast_over_slow/${base}_$side.lib
            if {![file exists $copy]} { error "open_corners: $copy is missing (make writes it)" }
            read_liberty -corner ff_n40C_1v95 $min_max $copy
        }
    }
    set ::flow_corners 1
    read_db $::build/$name.odb
}

# Functional constraints with scan_en left free, so that shift paths see
# repair. Sign-off holds scan_en by case analysis. In a session of
# open_corners the SDC is read for the slow role, whose derates the fast
# corner's library copies assume.
proc read_flow_constraints {} {
    if {[info exists ::flow_corners] && [info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
        error "read_flow_constraints: SIGNOFF_ROLE is $::env(SIGNOFF_ROLE); the flow reads the SDC for the slow role"
    }
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]
}

# The session of a stage after the tree: both corners, the flow's
# constraints with the tree built, the kit's wire RC, the cells left out and
# the tie cells' padding.
proc open_timed_stage {name} {
    open_corners $name
    set ::clock_tree_built 1
    read_flow_constraints
    source $::platform_dir/setRC.tcl
    set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# Every net but the trunk stays on met1 to met4, and met5 is left out of
# the grid altogether, because the overflow passes would otherwise spread
# nets onto it whatever their own range. The trunk is already wired on met4
# and met5, and the global router passes over nets with wiring.
# Clock nets take met3 and met4, which carried 12% and 8% of their tracks in
# route_10. On met1 to met4 the crowded gain table sent group nets of the
# clock gates round detours of up to 0.25 pF. In trials of the tree stage at
# global-route parasitics, 41 register clock pins were over the slew limit at
# tt, against 20 with met3 and met4.
proc global_route_settings {} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
}

proc report_stage {name} {
    set report $::build/${name}_timing.rpt
    set channel [open $report w]
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        puts $channel "corner $corner"
        puts $channel "setup wns [format %.3f [sta::worst_slack -corner $corner -max]] tns [format %.3f [sta::total_negative_slack -corner $corner -max]]"
        puts $channel "hold wns [format %.3f [sta::worst_slack -corner $corner -min]] tns [format %.3f [sta::total_negative_slack -corner $corner -min]]"
    }
    close $channel
    report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew >> $report
    report_design_area >> $report
    puts "$name: timing report in $report"
    exec head -6 $report >@ stdout
}

# kit RC rules by corner
set rc_rules [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/sky130A/libs.tech/openlane
array set corner_rules {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}

# The SPEF is written with '|' as its divider and read back with '|' as the
# separator. Net and instance names of the flat database hold '/', which the
# SPEF reader takes for the hierarchy divider, and nothing with such a name
# was annotated (STA-1650).
proc extract_corner {corner spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rc_rules/rules.openrcx.sky130A.$::corner_rules($corner).calibre
    write_spef $spef.tmp
    set input [open $spef.tmp]
    set output [open $spef w]
    while {[gets $input line] >= 0} {
        if {$line eq "*DIVIDER /"} { set line "*DIVIDER |" }
        puts $output $line
    }
    close $input
    close $output
    file delete $spef.tmp
}

proc read_flat_spef {args} {
    set_hierarchy_separator |
    read_spef {*}$args
    set_hierarchy_separator /
}

# With the pre-route on, the trunk is wired and fixed before global routing,
# and the global router leaves a net with wiring alone. Repair must not size,
# buffer or move anything on the trunk either, so its nets and cells are held
# by dont_touch in every session that repairs.
# the trunk nets that the pre-route left to the routers, as a dict of names
proc trunk_left {} {
    set left {}
    if {[file exists $::build/trunk_left.txt]} {
        set channel [open $::build/trunk_left.txt]
        foreach name [split [read $channel] \n] {
            if {$name ne ""} { dict set left $name 1 }
        }
        close $channel
    }
    return $left
}

proc hold_trunk {} {
    set block [ord::get_db_block]
    set left [trunk_left]
    set channel [open $::build/trunk_nets.txt]
    set nets 0
    set cells {}
    while {[gets $channel name] >= 0} {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "trunk net $name of trunk_nets.txt is not in the database" }
        if {[$net getWire] eq "NULL" && ![dict exists $left $name]} { error "trunk net $name has no pre-route" }
        set_dont_touch [sta::find_net $name]
        foreach iterm [$net getITerms] {
            # Clock gates stay open to repair, because repair cannot buffer a
            # net into a dont_touch pin (RSZ-3006), and with the gates at
            # their registers the enable nets run up to 200 um.
            if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} continue
            dict set cells [[$iterm getInst] getName] 1
        }
        incr nets
    }
    close $channel
    foreach name [dict keys $cells] {
        set_dont_touch [sta::find_instance $name]
    }
    puts "trunk: $nets nets and [dict size $cells] cells held, [dict size $left] nets without pre-route left to the routers"

    # The global router reads a net with the double rule as taking far more
    # tracks than it does. In route_3 one net read as 190 tracks of overflow
    # in a gcell of 17, and route_7's repair after it ran for over 15 minutes
    # without a result. The nets left to the routers therefore go without
    # their rule until trunk_rule_back puts it on for the detailed router.
    set ::held_rules {}
    foreach name [dict keys $left] {
        set net [$block findNet $name]
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        lappend ::held_rules [list $net $rule]
        $net setNonDefaultRule NULL
    }
}

proc trunk_rule_back {} {
    foreach item $::held_rules {
        lassign $item net rule
        $net setNonDefaultRule $rule
    }
    puts "trunk: the double rule put back on [llength $::held_rules] nets"
}

# Overflow and met5 guides outside the trunk decide a floorplan or routing
# change, so the global route stage prints both.
proc report_met5_guides {} {
    set block [ord::get_db_block]
    set trunk {}
    if {[file exists $::build/trunk_nets.txt]} {
        set channel [open $::build/trunk_nets.txt]
        foreach name [split [read $channel] \n] {
            if {$name ne ""} { dict set trunk $name 1 }
        }
        close $channel
    }
    set signal 0
    set clock 0
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} continue
        foreach guide [odb::dbNet_getGuides $net] {
            if {[[$guide getLayer] getName] eq "met5"} {
                if {[$net getSigType] eq "CLOCK"} { incr clock } else { incr signal }
                if {[llength $names] < 10} { lappend names [$net getName] }
                break
            }
        }
    }
    puts "global route: [expr {$signal + $clock}] nets outside the trunk with a met5 guide ($signal signal, $clock clock) [join $names]"
    return [expr {$signal + $clock}]
}

# Diodes stay off the trunk. The repair cannot join a dont_touch net
# (ODB-0373), and a diode on a pre-routed net would be left unconnected by
# the detailed router, so the trunk nets are released for the repair and
# any diode it hangs on them is taken off again.
# With the trunk routed by its own stage, its nets keep their wiring and
# their diodes, and the repair leaves them alone. Without it, the trunk nets
# are released for the repair and their diodes taken off again.
proc trunk_prerouted {} {
    return [expr {[file exists $::build/trunk_left.txt] && [dict size [trunk_left]] == 0}]
}

# With the trunk's wiring in the database the repair takes the routing
# source for a detailed route, and its update of the nets that its diodes
# moved stopped on an assertion in removeWireUsage (route_6, and again on a
# trunk routed alone on met4 and met5). The trunk is held as special wiring
# for the repair, which then reads the global route as for any other block.
proc repair_antennas_off_trunk {args} {
    if {[trunk_prerouted]} {
        set trunk {}
        foreach name [trunk_names] { dict set trunk $name 1 }
        set others {}
        foreach net [[ord::get_db_block] getNets] {
            if {![dict exists $trunk [$net getName]]} { dict set others [$net getName] 1 }
        }
        hold_wires $others
        repair_antennas {*}$args
        release_wires
        return
    }
    set block [ord::get_db_block]
    set channel [open $::build/trunk_nets.txt]
    set nets {}
    foreach name [split [read $channel] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        $net setDoNotTouch 0
        lappend nets $net
    }
    close $channel
    repair_antennas {*}$args
    set removed 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match *diode* [[$inst getMaster] getName]]} {
                $iterm disconnect
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        $net setDoNotTouch 1
    }
    puts "antennas: $removed diodes taken off the [llength $nets] trunk nets"
}

# Antenna repair on a routed block. The trunk nets are released, since the
# repair cannot join a dont_touch net (ODB-0373), and go without their double
# rule while the repair's incremental global route runs: in route_20 that
# route disabled the rule on a gate's branch net to reduce congestion
# (GRT-0273) and then stopped on a data net (GRT-0183, heap underflow during
# 3D maze routing). The rule is back on for the detailed route.
proc repair_antennas_routed {args} {
    if {[trunk_prerouted]} {
        repair_antennas {*}$args
        return
    }
    set block [ord::get_db_block]
    set channel [open $::build/trunk_nets.txt]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set rules {}
    foreach name $names {
        set net [$block findNet $name]
        $net setDoNotTouch 0
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend rules [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
    repair_antennas {*}$args
    foreach item $rules {
        lassign $item net rule
        $net setNonDefaultRule $rule
    }
    foreach name $names {
        [$block findNet $name] setDoNotTouch 1
    }
    puts "antennas: repaired with the double rule off [llength $rules] trunk nets"
}

proc trunk_names {} {
    set channel [open $::build/trunk_nets.txt]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# Other nets keep the trunk rule's spacing from every met4 and met5 trunk
# shape, because the routers hold them only to the layer's spacing beside a
# wire of a non-default rule. Each shape gets an obstruction widened by the
# rule's extra spacing, which the global router also counts against the
# tracks. The obstructions are taken off again before the database is saved.
proc add_trunk_keepouts {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_trunk]
    foreach layer_name {met4 met5} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        dict set extra $layer_name [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
        dict set layers $layer_name $layer
    }
    set ::trunk_keepouts {}
    foreach name [trunk_names] {
        foreach box [wire_boxes [$block findNet $name]] {
            lassign $box layer_name x0 y0 x1 y1
            if {![dict exists $extra $layer_name]} continue
            set grow [dict get $extra $layer_name]
            lappend ::trunk_keepouts [odb::dbObstruction_create $block [dict get $layers $layer_name] \
                [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        }
    }
    puts "trunk: [llength $::trunk_keepouts] keep-outs on met4 and met5 trunk shapes"
}

# routing-layer boxes of a net's wiring, vias by their layers
proc wire_boxes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set boxes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set point [$path_shape cget -point]
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend boxes [list [$layer getName] [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                    [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
            }
        }
    }
    return $boxes
}

proc remove_trunk_keepouts {} {
    if {![info exists ::trunk_keepouts]} return
    foreach obstruction $::trunk_keepouts {
        odb::dbObstruction_destroy $obstruction
    }
    puts "trunk: [llength $::trunk_keepouts] keep-outs removed"
    set ::trunk_keepouts {}
}


# The trunk stage writes its diode count, and every later stage must find
# the same number of diodes on the trunk nets.
proc check_trunk_diodes {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [trunk_names] {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} { incr count }
        }
    }
    set file $::build/trunk_diodes.txt
    if {![trunk_prerouted]} {
        puts "trunk: $count diodes on trunk nets"
        return
    }
    if {![file exists $file]} { error "trunk: $file is missing (the trunk stage writes it)" }
    set channel [open $file]
    set expected [string trim [read $channel]]
    close $channel
    puts "trunk: $count diodes on trunk nets, $expected after the trunk stage"
    if {$count != $expected} { error "trunk: $count diodes on trunk nets against $expected after the trunk stage" }
}

# Met5 straps are cut over a region (x0 y0 x1 y1 in um), and the grid's vias
# to met5 under the cut go with them, because their met5 pads crowded and
# shorted the trunk's wires there (trunk_26_columns).
proc cut_met5_straps {region} {
    lassign [lmap value $region {dbu $value}] x0 y0 x1 y1
    set pieces 0
    set vias 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    if {[[$via getTopLayer] getName] ne "met5"} continue
                    lassign [$box getViaXY] x y
                    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
                    odb::dbSBox_destroy $box
                    incr vias
                    continue
                }
                if {[[$box getTechLayer] getName] ne "met5"} continue
                if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
                lassign [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] layer bx0 by0 bx1 by1 shape
                odb::dbSBox_destroy $box
                if {$bx0 < $x0} { odb::dbSBox_create $swire $layer $bx0 $by0 $x0 $by1 $shape }
                if {$bx1 > $x1} { odb::dbSBox_create $swire $layer $x1 $by0 $bx1 $by1 $shape }
                incr pieces
            }
        }
    }
    puts "trunk: $pieces met5 strap pieces cut and $vias grid vias to met5 removed over x [lindex $region 0] to [lindex $region 2] um, y [lindex $region 1] to [lindex $region 3] um"
}
