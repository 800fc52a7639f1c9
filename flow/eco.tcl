source flow/setup.tcl
source flow/stages.tcl
source flow/eco_wires.tcl
open_timed_stage 5_route
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set avoid_file $build/6_eco_avoid.txt

# every net's wiring before the edits, for the comparison after the stage
puts "eco: wire digests of [write_wire_digests $build/6_eco_wires.txt] nets before the edits"
file delete $build/6_eco_antenna_nets.txt

foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_flat_spef -corner $corner $build/5_route_$corner.spef
}

# what is left at extracted parasitics
report_stage 5_route_extracted
set setup [sta::worst_slack -corner ss_100C_1v60 -max]
set hold [expr {min([sta::worst_slack -corner ss_100C_1v60 -min], [sta::worst_slack -corner ff_n40C_1v95 -min])}]
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew or capacitance violations" $setup $hold $electrical]

# A register that the tree builder left on one of its branch nets, beside
# the tree's own buffers, arrives a level before the rest of its tree:
# in route_27 the pclk tree put u_desc_fifo/words[31] on
# clkbuf_2_1_0_clock_apb_root, 0.32 ns before every other pclk sink at ss
# (skew 0.613 ns against 0.6). Each such register moves to the nearest leaf
# buffer of the same tree.
set branch_sinks {}
foreach clock {clk pclk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        set buffers 0
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[$other isOutputSignal]} {
                set driver $name
            } elseif {[string match clkbuf_* $name]} {
                incr buffers
            }
        }
        if {$buffers && [regexp {^clkbuf_[0-9][0-9_]*?_+(?:f_)?([a-z].*)$} $driver -> root]} {
            lappend branch_sinks $iterm $root
        }
    }
}
puts "eco: [expr {[llength $branch_sinks] / 2}] registers on branch nets of the tree builder"

# ECO_BUFFER_NETS names signal nets that get a buf_8 at their driver even
# with nothing to repair. It is empty in the flow and serves trials of the
# ECO's own steps on a routed database.
set forced {}
if {[info exists ::env(ECO_BUFFER_NETS)]} { set forced $::env(ECO_BUFFER_NETS) }

if {$setup < 0 || $hold < 0 || $electrical > 0 || [llength $forced] > 0 || [llength $branch_sinks] > 0} {
    # The antenna repair below names its diodes from the first free
    # ANTENNA_<n> upwards and crashed on a gap in route_7, so the route
    # stage's diodes are renamed before the detailed router reads the design.
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
            $inst rename route_[$inst getName]
        }
    }
    set before {}
    set connections {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[[$inst getMaster] isFiller]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set connections [$inst getName] $nets
    }
    remove_fillers
    hold_trunk
    if {[trunk_prerouted]} { add_trunk_keepouts }
    global_route -start_incremental

    # Cells whose pins lost their access points in an earlier attempt keep
    # their master, and no new or resized cell may stand within 5 um of them.
    set avoid {}
    set avoid_nets {}
    if {[file exists $avoid_file]} {
        set channel [open $avoid_file]
        while {[gets $channel line] >= 0} {
            if {[llength $line] == 2 && [lindex $line 0] eq "net"} {
                lappend avoid_nets [lindex $line 1]
            } elseif {[llength $line] == 5} {
                lappend avoid $line
            } else {
                error "eco: unparsed line in $avoid_file: $line"
            }
        }
        close $channel
    }
    foreach item $avoid {
        set inst [$block findInst [lindex $item 0]]
        if {$inst ne "NULL"} { set_dont_touch [sta::find_instance [$inst getName]] }
    }
    puts "eco: [llength $avoid] cells kept clear from earlier attempts"

    # registers off the branch nets, before the repairs time them
    set branch_nets {}
    foreach {iterm root} $branch_sinks {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        # the leaf with the fewest loads within 100 um, else the nearest, since
        # the nearest one in route_27 went to 151.4 ps at tt with one load more
        set nearest NULL
        set distance 0
        set lightest NULL
        foreach leaf [$block getInsts] {
            if {![string match clkbuf_leaf_*_$root [$leaf getName]]} continue
            lassign [$leaf getLocation] leaf_x leaf_y
            set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            set loads [llength [[[$leaf findITerm X] getNet] getITerms]]
            if {$nearest eq "NULL" || $span < $distance} {
                set nearest $leaf
                set distance $span
            }
            if {$span <= [dbu 100.0] && ($lightest eq "NULL" || $loads < $fewest)} {
                set lightest $leaf
                set lightest_span $span
                set fewest $loads
            }
        }
        if {$lightest ne "NULL"} {
            set nearest $lightest
            set distance $lightest_span
        }
        if {$nearest eq "NULL"} { error "eco: no leaf buffer of $root for [$inst getName]" }
        set branch_net [$iterm getNet]
        lappend branch_nets $branch_net
        $iterm disconnect
        $iterm connect [[$nearest findITerm X] getNet]
        puts [format "eco: %s moved from %s to %s, %.1f um away" [$inst getName] [$branch_net getName] \
            [[[$nearest findITerm X] getNet] getName] [microns $distance]]
    }
    repair_design -slew_margin 10 -cap_margin 10

    # The repair estimates each net's wire from placement, so a signal net
    # that the routers sent round a detour keeps its slew: in route_19
    # u_symbol_path/u_gain_table/_0904_, a nor2_8 to five pins with 1,435 um
    # of guides, was at 1.334 ns at sign-off, and in route_21 at 1.29 ns
    # after the route stage. Each signal net still over the limit at the
    # extracted parasitics gets a buf_8 at its driver for all its loads.
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set slow_nets {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set pin [sta::find_pin $pin_name]
        if {$pin eq "" || $pin eq "NULL"} continue
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { dict set slow_nets [$net getName] $other }
        }
    }
    dict for {name driver} $slow_nets {
        set box [[$driver getInst] getBBox]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] \
            -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name eco_slew -net_name eco_slew
    }
    puts "eco: [dict size $slow_nets] signal nets over the slew limit after repair, each buffered at its driver: [join [dict keys $slow_nets]]"
    foreach name $forced {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name in ECO_BUFFER_NETS" }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { error "eco: net $name in ECO_BUFFER_NETS has no driving cell" }
        set box [[$driver getInst] getBBox]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] \
            -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name eco_forced -net_name eco_forced
    }
    if {[llength $forced]} { puts "eco: [llength $forced] nets of ECO_BUFFER_NETS buffered at their drivers: [join $forced]" }
    repair_timing -setup -skip_buffer_removal -setup_margin 0.0
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

    # Only new and resized cells move, and they keep a site from their
    # neighbours, because an abutted new cell left the RESET_B pin of a flop
    # without an access point (DRT-1231) and rerouting the nets did not clear it.
    set_placement_padding -global -left 1 -right 1
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
    }
    set blockages {}
    foreach item $avoid {
        lassign $item name x0 y0 x1 y1
        lappend blockages [odb::dbBlockage_create $block [dbu [expr {$x0 - 5}]] [dbu [expr {$y0 - 5}]] [dbu [expr {$x1 + 5}]] [dbu [expr {$y1 + 5}]]]
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    # The padding is for the new cells only. Left in force, it made the
    # placement check after fill fail on cells it had just placed (DPL-0033).
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    # trunk cells stay locked from the trunk stage
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    # A cell that keeps its place and master but whose pins changed nets
    # (a pin swap by the repair) counts as edited, and so do the nets that a
    # removed cell left behind.
    set touched {}
    set changed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} continue
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
            set reason "edited cell"
        } elseif {[dict exists $connections $name] && [dict get $connections $name] ne $nets} {
            set reason "edited cell"
        } elseif {[lindex [dict get $before $name] 0] ne [$inst getLocation]} {
            set reason "legalization move"
        } else {
            continue
        }
        lappend changed "$name [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
                dict set touched [$net getName] $net
                log_net [$net getName] $reason
            }
        }
    }
    dict for {name nets} $connections {
        if {[$block findInst $name] ne "NULL"} continue
        foreach net_name $nets {
            if {$net_name eq ""} continue
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
                dict set touched $net_name $net
                log_net $net_name "edited cell"
            }
        }
    }
    foreach net $branch_nets {
        dict set touched [$net getName] $net
        log_net [$net getName] "register moved off"
    }
    # The detailed router can also find a pin without an access point on a
    # net that the ECO did not touch, boxed in by its neighbours' wires. In
    # route_12 a flop's RESET_B in the written flags, 900 um from the two
    # resized cells, stopped three attempts, since keeping new cells away
    # does nothing there. Every net of the cells within 3 um of a recorded
    # cell is rerouted as well, which let route_12's fourth attempt route.
    set neighbours 0
    foreach item $avoid {
        lassign $item name x0 y0 x1 y1
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[microns [$box xMax]] < $x0 - 3 || [microns [$box xMin]] > $x1 + 3} continue
            if {[microns [$box yMax]] < $y0 - 3 || [microns [$box yMin]] > $y1 + 3} continue
            if {[[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
                    dict set touched [$net getName] $net
                    log_net [$net getName] "access neighbour"
                    incr neighbours
                }
            }
        }
    }
    foreach name $avoid_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isDoNotTouch] && ![dict exists $touched $name]} {
            dict set touched $name $net
            log_net $name "access neighbour"
            incr neighbours
        }
    }
    puts "eco: [llength $changed] cells new, resized or moved: [join [lrange $changed 0 19] {, }]"
    puts "eco: $neighbours nets of cells beside [llength $avoid] pins without access and of [llength $avoid_nets] held nets in violations"
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    global_route -end_incremental
    trunk_rule_back

    # The detailed router can stop on a pin without an access point
    # (DRT-1231) beside a new cell. Run again in the same session, it had
    # already dropped the block's wires and rerouted all of it, so the stage
    # records the pin's cell and stops. make then starts the stage again from
    # the routed database, and that attempt keeps new cells away from it.
    # With the other nets held, violations against a held net stay through
    # every iteration (3 to 4 for 40 iterations on route_27's clock sink
    # move, 2.5 minutes each), so the attempt ends after 16 and the next one
    # reroutes the held nets recorded below.
    set_routing_layers -signal met1-met4 -clock met3-met4
    hold_wires $touched
    if {[catch {detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1 -droute_end_iter 16} message]} {
        flush stdout
        set log [open $build/logs/6_eco.log]
        set text [read $log]
        close $log
        set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        set channel [open $avoid_file a]
        foreach {match pin_name} $found {
            # the router prints the name as the database holds it, escapes included
            set inst_name [regsub {/[^/]+$} $pin_name {}]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
            if {$inst eq "NULL"} { error "eco: no instance for $pin_name" }
            set box [$inst getBBox]
            puts $channel [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            puts "eco: $pin_name has no access point; recorded for the next attempt"
        }
        close $channel
        error "eco: detailed route stopped: $message"
    }
    release_wires

    # The router reads the held nets as special wiring and judged a rerouted
    # net beside one of them more loosely than the sign-off routing check: in
    # eco_27 it reported no violation where that check found a met1 spacing
    # fault between a rerouted and a held net. The rerouted nets' area is
    # checked again with every net back as ordinary wiring, and each fault
    # above li1 on a rerouted net joins the router's own.
    set xs {}
    set ys {}
    foreach net [dict values $touched] {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    set margin [dbu 10.0]
    drt::check_drc -output_file $build/6_eco_check.rpt -marker_name eco_check -box [list \
        [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set channel [open $build/6_eco_check.rpt]
    set found [lrange [split [string map [list "violation type:" \x01] [read $channel]] \x01] 1 end]
    close $channel
    set kept 0
    set channel [open $build/6_eco_drc.rpt a]
    foreach violation $found {
        if {[regexp {on Layer li1} $violation]} continue
        set ours 0
        foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
            if {[dict exists $touched $name] || [dict exists $touched [string map {\\ {}} $name]]} { set ours 1 }
        }
        if {!$ours} continue
        puts -nonewline $channel "violation type:$violation"
        incr kept
    }
    close $channel
    puts "eco: [llength $found] faults in the rerouted nets' area, $kept above li1 on a rerouted net"

    # The held wiring cannot make room, so a new cell whose pin lies under
    # another net's wire is left with a short (in eco_25 a new buf_8's output
    # net against net592 on met1, through all the router's iterations). Each
    # held net in a violation is recorded, and the next attempt reroutes it
    # with the neighbours of pins without access. A violation between nets
    # that were rerouted anyway, or against a trunk net, stops the stage.
    set channel [open $build/6_eco_drc.rpt]
    set violations [lrange [split [string map [list "violation type:" \x01] [read $channel]] \x01] 1 end]
    close $channel
    if {[llength $violations]} {
        set recorded {}
        foreach violation $violations {
            if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $violation -> x y]} { error "eco: unparsed violation in 6_eco_drc.rpt: $violation" }
            foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
                set net [$block findNet $name]
                if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
                if {$net eq "NULL" || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
                if {[$net getSigType] in {POWER GROUND}} continue
                dict set recorded [$net getName] "$x $y"
            }
        }
        set channel [open $avoid_file a]
        dict for {name place} $recorded {
            puts $channel [list net $name]
            puts "eco: violation at $place against held net $name; recorded for the next attempt"
        }
        close $channel
        error "eco: detailed route left [llength $violations] violations"
    }

    # Antenna rounds as in the route stage, because the nets that this
    # detailed route reroutes are not repaired anywhere else: in route_16
    # two of them broke the rule at sign-off (ratio 752.7 against 400 on
    # met3). The first repair runs here, and each further detailed route and
    # repair in a session of its own (flow/eco_antennas.tcl), up to five
    # rounds as there, because route_19's needed more than two (3 and then 2
    # nets). The trunk nets are released for the repair.
    set violations [check_antennas -report_file $build/6_eco_antennas.rpt]
    puts "eco: antenna round 1, $violations nets over the ratio"
    if {$violations} { repair_antennas_logged 1 }
}

# the nets changed on purpose, empty when nothing was repaired
write_eco_nets $build/6_eco_nets.txt w
puts "eco: [dict size $eco_nets] nets logged as changed on purpose in 6_eco_nets.txt"

# Fill and the check for nets left open run in separate stages (flow.mk),
# because a second detailed route in this session, after the block had been
# extracted here, left 1,011 met3 shapes under the minimum area.
remove_trunk_keepouts
check_trunk_diodes
save_stage 6_eco_routed
