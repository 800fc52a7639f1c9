source flow/setup.tcl
source flow/stages.tcl
open_corners 4_1_scan
set block [ord::get_db_block]
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met4-met5
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM clock pins leave the tree and join the leaf nets after it, so that
# the tree builder does not give them a macro tree of their own
set clock_port [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach iterm [$clock_port getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}

# a buffer and its output net must not share a name, which Verilog cannot hold
proc new_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# trunk root above the south corridor, with its rise up the channel to the spine
set trunk_x [block_property trunk_x]
set spine_middle [expr {([block_property spine_low] + [block_property spine_high]) / 2}]
set rise [new_buffer clock_root sky130_fd_sc_hd__clkbuf_16 $trunk_x [expr {[block_property corridor_south_top] + 5.44}] $clock_port]

# The APB clock's root beside it, above the corridor at its pin, so that the
# port net is short. The tree builder put its root buffer 850 um from the
# pin, and with the port's driving cell that net's slew was 1.107 ns at ss
# against the 1.0 ns limit (route_16, sign-off electrical).
set apb_port [[$block findBTerm pclk] getNet]
set apb_loads [$apb_port getITerms]
set apb_root [new_buffer clock_apb_root sky130_fd_sc_hd__clkbuf_16 [expr {$trunk_x + 12.0}] \
    [expr {[block_property corridor_south_top] + 5.44}] $apb_port]
foreach iterm $apb_loads {
    $iterm connect $apb_root
}

# Clock gates get a tap of their own, so that their branch starts one
# level earlier and the gated registers arrive with the free ones.
set gate_pins {}
set free_pins {}
foreach iterm [$clock_port getITerms] {
    if {[$iterm getInst] eq [$block findInst clock_root_buffer]} continue
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend free_pins $iterm
    }
}

# Each clock gate moves to the centre of its registers. The placer left the
# gates in one cluster beside their enable logic, 100 to 450 um from their
# registers, and the wire from there broke the clock slew limit at tt on 101
# register clock pins (route_10). Legalized here, so that the buffer over
# each gate finds its place.
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set xs {}
    set ys {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [centre $load] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set box [$gate getBBox]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [microns [expr {[$box xMax] - [$box xMin]}]] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [microns [expr {[$box yMax] - [$box yMin]}]] / 2}]
    $gate setLocation [dbu $x] [dbu $y]
}

# gates and their buffers spread by padding
set_placement_padding -masters sky130_fd_sc_hd__sdlclkp_2 -left 2 -right 2
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__sdlclkp_2 -left 0 -right 0
puts "cts: [llength $gate_pins] clock gates moved to the centres of their registers"

# Registers at the outer ends of the channels get taps of their own. Hung on
# a spine tap they set the depth of its whole tree, and taps 0 and 1, which
# held the west channels' ends, came 0.4 to 0.5 ns after the others (route_5).
set spine_low [block_property spine_low]
set spine_high [block_property spine_high]
set spine_pins {}
set channel_pins {}
foreach iterm $free_pins {
    lassign [centre $iterm] x y
    if {$y < $spine_low - 100.0} {
        lappend channel_pins [list $iterm $x south]
    } elseif {$y > $spine_high + 100.0} {
        lappend channel_pins [list $iterm $x north]
    } else {
        lappend spine_pins $iterm
    }
}

# Taps along the spine, each over at most 600 registers within 280 um in x.
# Equal shares of the registers gave the sparse west taps 1,100 um of spine
# and a tree 0.6 ns slower than the dense taps' (a trial of the tree stage).
set taps 0
set share(0) {}
foreach item [lsort -real -index 1 [lmap iterm $spine_pins {list $iterm [lindex [centre $iterm] 0]}]] {
    if {[llength $share($taps)] >= 600 || ([llength $share($taps)] && [lindex $item 1] - [lindex $share($taps) 0 1] > 280.0)} {
        incr taps
        set share($taps) {}
    }
    lappend share($taps) $item
}
incr taps
for {set tap 0} {$tap < $taps} {incr tap} {
    set tap_x($tap) [lindex $share($tap) [expr {[llength $share($tap)] / 2}] 1]
}
set gate_x [expr {[tcl::mathop::+ {*}[lmap iterm $gate_pins {lindex [centre $iterm] 0}]] / [llength $gate_pins]}]

# channel ends, split where the registers lie more than 100 um apart in x
set tap $taps
foreach side {south north} {
    set group {}
    foreach item [lsort -real -index 1 [lsearch -all -inline -index 2 $channel_pins $side]] {
        if {[llength $group] && [lindex $item 1] - [lindex $group end 1] > 100.0} {
            set share($tap) $group
            set tap_x($tap) [lindex $group [expr {[llength $group] / 2}] 1]
            incr tap
            set group {}
        }
        lappend group $item
    }
    if {[llength $group]} {
        set share($tap) $group
        set tap_x($tap) [lindex $group [expr {[llength $group] / 2}] 1]
        incr tap
    }
}
puts "cts: [llength $spine_pins] registers on $taps spine taps, [llength $channel_pins] on [expr {$tap - $taps}] channel taps"

# Three spine drivers at the top of the rise, for the west, middle and east
# thirds of the taps in x, so that no spine net carries more than three taps.
# The middle third lies close to the drivers, so its clkbuf_16 is fed through
# a clkbuf_4, which brings its taps level with the outer ones. A clkbuf_8
# alone there drove the middle spine net (two taps and four delay buffers
# over 960 um, 0.214 pF) at 0.569 ns of transition at ss, over the 0.5 ns
# clock-net limit; a clkbuf_16 in its place gave 0.342 ns but took the middle
# taps 0.23 ns earlier (route_27).
set outer_west [expr {min($tap_x(0), $gate_x)}]
set middle_x [expr {round((($outer_west + $tap_x([expr {$taps - 1}])) / 2 - 0.46) / 0.92) * 0.92 + 0.46}]
set spine_loads [lsort -real -index 1 [concat [lmap tap [lsort -integer [array names tap_x]] {list $tap $tap_x($tap)}] [list [list gates $gate_x]]]]
set groups 3
foreach group {0 1 2} offset {-5.52 0.0 5.52} {
    set feed $rise
    if {$group == 1} {
        set feed [new_buffer clock_spine_1_feed sky130_fd_sc_hd__clkbuf_4 $middle_x [expr {$spine_middle - 2.72}] $rise]
    }
    set spine($group) [new_buffer clock_spine_$group sky130_fd_sc_hd__clkbuf_16 [expr {$middle_x + $offset}] $spine_middle $feed]
}
set tap_nets {}
set position 0
foreach item $spine_loads {
    lassign $item tap x
    set group [expr {$position * $groups / [llength $spine_loads]}]
    # The clock gates' tap hangs on the rise itself, beside the spine
    # drivers, one driver earlier than the other taps, since a gated register
    # has the gate and two buffers of its own below the gates' tree.
    if {$tap eq "gates"} {
        set x $middle_x
        set y [expr {$spine_middle + 2.72}]
        set net [new_buffer clock_tap_$tap sky130_fd_sc_hd__clkbuf_16 $x $y $rise]
    } else {
        set y $spine_middle
        set net [new_buffer clock_tap_$tap sky130_fd_sc_hd__clkbuf_16 $x $y $spine($group)]
    }
    set tap_place([$net getName]) [list $x $y]
    if {$tap eq "gates"} {
        set gates_net $net
        foreach iterm $gate_pins {
            $iterm connect $net
        }
    } else {
        foreach share_item $share($tap) {
            [lindex $share_item 0] connect $net
        }
        lappend tap_nets [$net getName]
    }
    incr position
}

# Behind each clock gate a clkbuf_16 over the gate drives one clkbuf_16
# for each group of registers. The registers are split by location, by
# halving the longer side, into groups of at most 4 whose box with the gate
# spans at most 250 um (width plus height), and along x until the group is
# at most twice the reach wide. With 300 um, the 8 pins over the clock
# slew limit at global route in route_12 lay on two groups of 285 um.
# Trials of this stage were judged at global-route parasitics at tt, where
# route_10's tree had 105 register clock pins over the slew limit. Group
# buffers driven by the gate itself left the gate's delay to the number of
# groups (0.56 to 0.79 ns at ss). Groups of 8 gave leaf nets of up to
# 0.13 pF. Group buffers at the groups' centres filled the gain table with
# branch wire (124 pins over). With every group buffer at the gate, their
# nets left the same few gcells and took detours of up to 0.25 pF. On the
# global route stage's own database, after repair and diodes, 25 um steps
# left 65 pins over and 50 um steps 37 (route_11 and tree_12 trials).
proc split_sinks {sinks limit span reach {origin {}}} {
    set sink_xs [lmap item $sinks {lindex $item 1}]
    set xs [concat $sink_xs [lrange $origin 0 0]]
    set ys [concat [lmap item $sinks {lindex $item 2}] [lrange $origin 1 1]]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {[tcl::mathfunc::max {*}$sink_xs] - [tcl::mathfunc::min {*}$sink_xs] > 2.0 * $reach}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span && !$wide)} {
        return [list $sinks]
    }
    set axis [expr {$wide || $width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span $reach $origin] \
        [split_sinks [lrange $sorted $half end] $limit $span $reach $origin]]
}

# The clkbuf_16 behind a gate stands in the row above or below it, its A
# pin over the gate's GCLK pin, so that the trunk joins the two by a met4
# run alone. The 84 short nets between them otherwise took a met5 track
# each.
set over_gates {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend over_gates [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_over_gate {output gate} {
    set block [ord::get_db_block]
    set buffer [$output getInst]
    set width [[$buffer getMaster] getWidth]
    set gclk [[$gate findITerm GCLK] getBBox]
    set target [expr {([$gclk xMin] + [$gclk xMax]) / 2}]
    set pin [[[$buffer getMaster] findMTerm A] getBBox]
    set offset [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [[$gate getMaster] getHeight]
    set gate_y [lindex [$gate getLocation] 1]
    foreach y [list [expr {$gate_y + $height}] [expr {$gate_y - $height}]] {
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] != $y} continue
            set x [expr {[$box xMin] + round(double($target - $offset - [$box xMin]) / $site) * $site}]
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            set free 1
            foreach taken [dict get [dict merge [list $y {}] $::over_gates] $y] {
                lassign $taken low high
                if {$x < $high && $x + $width > $low} { set free 0 }
            }
            if {!$free} continue
            dict lappend ::over_gates $y [list $x [expr {$x + $width}]]
            $buffer setOrient [$row getOrient]
            $buffer setLocation $x $y
            $buffer setPlacementStatus FIRM
            return 1
        }
    }
    puts "cts: no free place over [$gate getName] for [$buffer getName], left beside it"
    return 0
}

# Each group buffer stands in the column nearest its gate within the reach
# of every register of its group, and up to 100 um from the gate towards
# the group vertically, so that the branch takes on met5 only the width that
# the leaf nets cannot (with the buffers offset in both axes, 91 trunk nets
# crossed the gain table against 56 met5 trunk tracks, trunk_25). A reach of
# 100 um left 5 register clock pins over the slew limit at tt at global
# route. On the uncut grid the trunk's own detailed route stalled at 71
# violations with 60 um and cleared with 80 um, and over the trunk stage's
# strap cut 80 um gave every sink within the clock limits (trunk_26).
# With the trunk left to the routers (TRUNK_PREROUTE=0) each group buffer
# stands 100 um from its gate towards its group instead, the tree of release
# 1.1, because with the 80 um reach the routers' detours took the insertion
# delay to 3.741 ns at ss at global route (trunk_26).
set prerouted [expr {$::env(TRUNK_PREROUTE) != 0}]
set reach [expr {$prerouted ? 80.0 : 1e6}]
set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_x [microns [[[lindex [$block getRows] 0] getBBox] xMin]]
set buffer_width [microns [[[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] getWidth]]
set count 0
set group_count 0
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set sinks {}
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks [list $load {*}[centre $load]]
        }
    }
    lassign [centre $iterm] x y
    set branch [new_buffer clock_gated_$count sky130_fd_sc_hd__clkbuf_16 $x $y $gated]
    place_over_gate [lindex [$branch getITerms] 0] $gate
    set group 0
    foreach part [split_sinks $sinks 4 250.0 $reach [list $x $y]] {
        set part_xs [lmap item $part {lindex $item 1}]
        set column [expr {max([tcl::mathfunc::max {*}$part_xs] - $reach, min([tcl::mathfunc::min {*}$part_xs] + $reach, $x))}]
        set column [expr {$row_x + round(($column - $buffer_width / 2 - $row_x) / $site) * $site}]
        set dy [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part] - $y}]
        if {$prerouted} {
            set drive_x $column
            set drive_y [expr {$y + max(-100.0, min(100.0, $dy))}]
        } else {
            set dx [expr {[tcl::mathop::+ {*}$part_xs] / [llength $part] - $x}]
            set scale [expr {min(1.0, 100.0 / max(1.0, hypot($dx, $dy)))}]
            set drive_x [expr {$x + $scale * $dx}]
            set drive_y [expr {$y + $scale * $dy}]
        }
        set drive [new_buffer clock_gated_${count}_$group sky130_fd_sc_hd__clkbuf_16 $drive_x $drive_y $branch]
        foreach item $part {
            [lindex $item 0] connect $drive
        }
        incr group
        incr group_count
    }
    incr count
}

puts "cts: $count clock gates drive $group_count register groups"

# trees below the taps
lappend tap_nets [$gates_net getName]
set clock_nets [join [concat $tap_nets [$apb_root getName]] " "]
puts "cts: [llength $tap_nets] taps, [llength $gate_pins] clock gates, [llength $sram_clocks] SRAM clock pins held back"

set_placement_padding -masters sky130_fd_sc_hd__clkbuf_16 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__clkbuf_16 -left 0 -right 0
clock_tree_synthesis -clk_nets $clock_nets \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 80 \
    -obstruction_aware -repair_clock_nets -apply_ndr none

# Leaf buffers to their registers: the tree builder left the APB clock's
# leaf buffers at the ends of the macro channel that holds their registers,
# 60 to 250 um from them, with 154 ps of slew at tt at a register of the
# routed leaf net (route_16). Each leaf buffer more than 50 um from the
# centre of its registers goes to that centre; the detailed placement below
# legalizes it. Moving the APB clock's two inner buffers to the centres of
# their loads as well left the leaf buffers' input slew as it was (0.25 and
# 0.38 ns at tt at global route, trial before route_18), since their nets
# must reach the same places. The tree builder's dummy load on a leaf net
# (clkload*) counts in no centre and goes with its leaf buffer: left where
# the tree builder put it, it stood 30 to 232 um from the moved buffer, and
# its wire gave a register on that leaf 151.4 ps of slew at tt (eco_27b).
set moved 0
set dummies_moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set xs {}
    set ys {}
    set dummies {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
            continue
        }
        lassign [centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [centre [$inst findITerm X]] leaf_x leaf_y
    if {hypot($x - $leaf_x, $y - $leaf_y) <= 50.0} continue
    set leaf_width [microns [[$inst getMaster] getWidth]]
    $inst setLocation [dbu [expr {$x - $leaf_width / 2}]] [dbu $y]
    foreach dummy $dummies {
        $dummy setLocation [dbu [expr {$x + $leaf_width / 2}]] [dbu $y]
        incr dummies_moved
    }
    incr moved
}
puts "cts: $moved leaf buffers moved to the centre of their registers, $dummies_moved dummy loads beside them"

# Registers that the tree builder hung on an inner net of a tap's tree
# arrive one buffer early. Each such group gets buffers of its own down to
# the depth of the deepest registers under the same tap.
proc clock_depth {net} {
    set depth 0
    while {![string match clock_tap_* [$net getName]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} { return [list "" $depth] }
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
    return [list [$net getName] $depth]
}

set register_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            lappend registers $iterm
        }
    }
    if {[llength $registers] == 0} continue
    lassign [clock_depth $net] tap depth
    if {![string match clock_tap_\[0-9\]* $tap]} continue
    lappend register_nets [list $net $tap $depth $registers]
    if {![info exists deepest($tap)] || $depth > $deepest($tap)} { set deepest($tap) $depth }
}
set count 0
foreach item $register_nets {
    lassign $item net tap depth registers
    if {$depth >= $deepest($tap)} continue
    set xs [lmap iterm $registers {lindex [centre $iterm] 0}]
    set ys [lmap iterm $registers {lindex [centre $iterm] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set feed $net
    for {set level $depth} {$level < $deepest($tap)} {incr level} {
        set feed [new_buffer clock_level_$count sky130_fd_sc_hd__clkbuf_16 $x $y $feed]
        incr count
    }
    foreach iterm $registers {
        $iterm connect $feed
    }
}
puts "cts: $count buffers bring registers on inner tree nets to their tap's depth"

# Each SRAM clock pin gets a leaf buffer of its own, fed from the net above
# the nearest leaf buffer, so that the macro sees the registers' depth. For
# a spine-side pin the buffer stands beside that leaf buffer and drives the
# wire to the macro alone, because the wire on the shared net slowed the
# clock edge of the registers there.
set leaf_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getInst] findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            set drives_register 1
        }
    }
    # leaf buffers of the tap trees only, since behind a clock gate the macro would be gated
    if {$driver ne "" && $drives_register && [string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]
        && [string match clock_tap_\[0-9\]* [lindex [clock_depth $net] 0]]} {
        lappend leaf_drivers [list $driver {*}[centre $driver]]
    }
}

# A port-0 clock pin sits on the macro's outer half, so its buffer goes to
# the outer end of the channel beside it, as the data inputs' do, and the
# run up the channel is trunk. The buffer is a clkbuf_16, because a clkbuf_8
# 197 um from combiner c0's clk1 pin gave it just over 150 ps of slew at tt at
# global route (route_12).
set sram_clock_width [microns [[[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] getWidth]]
set count 0
foreach pin $sram_clocks {
    set box [$pin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    set best_distance 1e9
    foreach item $leaf_drivers {
        lassign $item driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[[$best getInst] findITerm A] getNet]
    lassign [centre $best] leaf_x leaf_y
    set macro [[$pin getInst] getBBox]
    set low [microns [$macro yMin]]
    set high [microns [$macro yMax]]
    set upright [expr {[[$pin getInst] getOrient] eq "R0"}]
    if {$upright ? $y < ($low + $high) / 2 : $y > ($low + $high) / 2} {
        set leaf_x [expr {[microns [$macro xMin]] - 8.0 - $sram_clock_width}]
        set leaf_y [expr {$upright ? max($y, $low + 8.0) : min($y, $high - 8.0)}]
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]

    # A pin with a second buffer is fed one level up the tree, from the
    # net into the leaf buffer's own driver, with a third buffer halfway to
    # the pin. Fed from the leaf buffer's net, bank 3's clk1 came 0.26 ns
    # after the latest register at global route and set the insertion delay
    # over all sinks (3.547 ns at ss in route_24). One level up without the
    # third buffer it came 0.30 ns before the earliest register.
    if {$distance > 250.0} {
        foreach iterm [$parent getITerms] {
            if {![$iterm isOutputSignal]} continue
            set upper [[$iterm getInst] findITerm A]
            if {$upper ne "NULL" && [$upper getNet] ne "NULL"} { set parent [$upper getNet] }
        }
    }
    # A buffer that stands more than 300 um from the driver of the net that
    # feeds it gets a driver of its own beside that one, at the same depth
    # and fed from the net above, so that its run leaves the shared net. Bank
    # 6's clk0 buffer stood at the channel's outer end 700 um north of the
    # tap-7 net that fed it, with 13 leaf buffers, and that net's pins had
    # 0.547 ns of transition at ss (route_29; 0.549 in eco_27b). A tap's own
    # net is left alone, since its buffer is taken out below.
    if {$distance <= 250.0} {
        set feeder ""
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal]} { set feeder $iterm }
        }
        if {$feeder ne ""} {
            lassign [centre $feeder] feed_x feed_y
            set upper [[$feeder getInst] findITerm A]
            if {abs($feed_x - $leaf_x) + abs($feed_y - $leaf_y) > 300.0 && $upper ne "NULL" && [$upper getNet] ne "NULL"
                && ![string match clock_tap_* [[$upper getNet] getName]]} {
                set parent [new_buffer clock_sram_${count}_feed [[[$feeder getInst] getMaster] getName] \
                    [expr {$feed_x + 3.0}] $feed_y [$upper getNet]]
                puts [format "cts: %s/%s fed by a driver of its own beside %s, %.0f um from its buffer" \
                    [[$pin getInst] getName] [[$pin getMTerm] getName] [[$feeder getInst] getName] \
                    [expr {abs($feed_x - $leaf_x) + abs($feed_y - $leaf_y)}]]
            }
        }
    }
    set leaf [new_buffer clock_sram_$count sky130_fd_sc_hd__clkbuf_16 $leaf_x $leaf_y $parent]
    # A pin more than 250 um from its leaf buffer gets a clkbuf_8 beside
    # it, outside the macro edge that holds the pin, because bank 3's clk1,
    # 515 um from its buffer, had 193 ps of slew at tt (route_10).
    if {$distance > 250.0} {
        set near_x $x
        set near_y $y
        if {$x > [microns [$macro xMax]] - 1.0} {
            set near_x [expr {$x + 8.0}]
        } elseif {$x < [microns [$macro xMin]] + 1.0} {
            set near_x [expr {$x - 8.0 - $sram_clock_width}]
        } elseif {$y > ($low + $high) / 2} {
            set near_y [expr {$high + 8.0}]
        } else {
            set near_y [expr {$low - 8.0}]
        }
        set leaf [new_buffer clock_sram_${count}_middle sky130_fd_sc_hd__clkbuf_8 \
            [expr {($leaf_x + $near_x) / 2}] [expr {($leaf_y + $near_y) / 2}] $leaf]
        set leaf [new_buffer clock_sram_${count}_near sky130_fd_sc_hd__clkbuf_8 $near_x $near_y $leaf]
    }
    $pin connect $leaf
    puts [format "cts: %s/%s on %s, buffer %.0f um from the pin%s" [[$pin getInst] getName] [[$pin getMTerm] getName] [$parent getName] \
        $distance [expr {$distance > 250.0 ? ", fed one level up, with two more on the way to the pin" : ""}]]
    incr count
}

# The tree builder puts a root buffer of its own right after each tap
# buffer, so the tap buffer is taken out and the root buffer is fed from the
# spine, one stage less on every path.
set removed 0
foreach name $tap_nets {
    set net [$block findNet $name]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![string match sky130_fd_sc_hd__clkbuf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set spine_net [[[$driver getInst] findITerm A] getNet]
    [lindex $loads 0] connect $spine_net
    # The root buffer takes the tap's place on the spine band, where the
    # tap buffer was put before the tree was built (the tree builder moves
    # it). Left off the band, the spine net ran at the trunk's double width
    # out of it, which the global router's overflow passes answered by
    # spreading signals onto met5.
    set root [[lindex $loads 0] getInst]
    lassign $tap_place($name) x y
    $root setLocation [dbu $x] [dbu $y]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
}
puts "cts: $removed tap buffers taken out"

# The tree builder moves the APB root as well, and in route_19 and route_21
# it stood at (1532.7, 519.5) um, 800 um from the pclk pin, with 867 um of
# port net (1.07 ns of slew at ss at route_21's route stage). The root goes
# back above the corridor at the pin, and its own net carries the run.
[$block findInst clock_apb_root_buffer] setLocation [dbu [expr {$trunk_x + 12.0}]] \
    [dbu [expr {[block_property corridor_south_top] + 5.44}]]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# port budgets now follow the tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# The tree builder times each tap's tree alone, so the taps end up to 0.6 ns
# apart. Each tap whose latest register arrives early at ss gets clkbuf_4
# stages ahead of its root, about 0.23 ns each, as many as keep its latest
# register at or below the latest register of the tree as built. The
# latest arrival is aligned rather than the median, so that insertion delay
# stays as built. A rounding that let a tap end up to 0.05 ns above that
# target left tap 8 0.033 ns above it, and tap 8 became the latest free tap
# of the routed tree (3.492 ns at ss in route_12), because placement
# parasitics overstate its routed arrivals least (by 0.16 ns, against 0.20
# to 0.40 ns for the other free taps). The target stays fixed, because a delayed tap lightens its
# spine net and the taps left on it speed up.
proc tap_root {inst} {
    while 1 {
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match clkbuf_0_clock_tap_* [$driver getName]]} { return $driver }
        set inst $driver
    }
}

set tap_registers [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set root [tap_root $inst]
    if {$root eq ""} { error "no tap above [$inst getName]" }
    dict lappend tap_registers [$root getName] $pin
}

proc tap_arrivals {} {
    set arrivals [dict create]
    dict for {root pins} $::tap_registers {
        set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
        dict set arrivals $root [list [lindex $times 0] [lindex $times [expr {[llength $times] / 2}]] [lindex $times end]]
    }
    return $arrivals
}

proc delay_tap {root stages} {
    set block [ord::get_db_block]
    set input [[$block findInst $root] findITerm A]
    lassign [centre $input] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set feed [new_buffer clock_delay_$::delay_count sky130_fd_sc_hd__clkbuf_4 $x [expr {$y + 2.72}] [$input getNet]]
        $input connect $feed
        set input [[$block findInst clock_delay_${::delay_count}_buffer] findITerm A]
        incr ::delay_count
    }
}

# The gates' tap is aligned last, against the other taps' latest register
# less 0.1 ns. Against the free registers, the gated ones come 0.04 to
# 0.10 ns later at global route than at placement parasitics (route_12 and
# tree_13 trial A), and one more stage there made them the latest of the
# tree (3.656 ns at ss at global route, trial A). route_11's allowance of
# 0.2 ns, taken when the gain table was dense, left them 0.4 ns early and set
# the skew (0.643 ns at global route, tree_12 trial H).
set gates_root clkbuf_0_clock_tap_gates
set gates_aligned 0
set delay_count 0
set built [dict remove [tap_arrivals] $gates_root]
set target [tcl::mathfunc::max {*}[lmap item [dict values $built] {lindex $item 2}]]
dict for {root arrival} $built {
    if {[lindex $arrival 2] == $target} { puts [format "cts: target %.3f ns, the latest register of %s as built" $target $root] }
}
for {set round 0} {$round < 5} {incr round} {
    set early 0
    set arrivals [tap_arrivals]
    dict for {root arrival} $arrivals {
        if {$root eq $gates_root} continue
        set stages [expr {int(($target - [lindex $arrival 2]) / 0.23)}]
        if {$stages < 1} continue
        delay_tap $root $stages
        incr early
    }
    if {$early == 0 && !$gates_aligned} {
        set others [dict remove $arrivals $gates_root]
        set low [tcl::mathfunc::min {*}[lmap item [dict values $others] {lindex $item 0}]]
        set high [tcl::mathfunc::max {*}[lmap item [dict values $others] {lindex $item 2}]]
        lassign [dict get $arrivals $gates_root] first median last
        set stages [expr {int(($high - 0.1 - $last) / 0.23)}]
        puts [format "cts: gates' tap %.3f to %.3f ns, the other taps %.3f to %.3f ns, %d stages" $first $last $low $high $stages]
        if {$stages > 0} {
            delay_tap $gates_root $stages
            incr early
        }
        set gates_aligned 1
    }
    puts [format "cts: balance round %d, target %.3f ns, %d taps delayed" $round $target $early]
    if {$early == 0} break
    estimate_parasitics -placement
}

# The taps are aligned on their latest register, and an SRAM clock pin
# keeps the arrival of the net it hangs on. Bank 3's clk0 came 0.08 ns before
# the earliest register and set clk's skew at ss to 0.624 ns on the routed
# database (route_29). Each SRAM clock pin that arrives early at ss gets
# clkbuf_4 stages ahead of its first buffer, as many as bring it nearest the
# median register arrival of the tree.
set register_times {}
dict for {root pins} $tap_registers {
    foreach pin $pins { lappend register_times [get_property $pin arrival_max_rise] }
}
set register_times [lsort -real $register_times]
set median_register [lindex $register_times [expr {[llength $register_times] / 2}]]
set macro_stages 0
foreach pin $sram_clocks {
    set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set arrival [get_property $sta_pin arrival_max_rise]
    set stages [expr {int(($median_register - $arrival) / 0.23 + 0.5)}]
    if {$stages < 1} continue
    # the first of the pin's own buffers
    set head ""
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clock_sram_* [$driver getName]]} break
        set head $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$head eq ""} { error "cts: no SRAM clock buffer above [[$pin getInst] getName]" }
    delay_tap [$head getName] $stages
    incr macro_stages $stages
    puts [format "cts: %s/%s at %.3f ns against a median register at %.3f ns, %d stages" \
        [[$pin getInst] getName] [[$pin getMTerm] getName] $arrival $median_register $stages]
}
puts "cts: $macro_stages delay buffers ahead of SRAM clock pins"
estimate_parasitics -placement

set earliest {}
set latest {}
dict for {root arrival} [tap_arrivals] {
    lassign $arrival first median last
    puts [format "cts: %s %.3f / %.3f / %.3f ns, %d registers" $root $first $median $last [llength [dict get $tap_registers $root]]]
    lappend earliest $first
    lappend latest $last
}
puts [format "cts: %d delay buffers, registers at %.3f to %.3f ns at ss before legalization" $delay_count \
    [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
detailed_placement
estimate_parasitics -placement
report_clock_skew -scenes ss_100C_1v60
report_clock_skew -scenes ff_n40C_1v95
if {[info exists ::env(TREE_ONLY)]} { save_stage 4_2_tree; exit }

# repair at both corners
repair_timing -setup -skip_buffer_removal -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.12 -setup_margin 0.0
detailed_placement
check_placement -verbose

# The trunk stage makes the tree's cells dont_touch, which global_connect
# passes over, so their supplies are tied here (2,032 supply pins left open
# in route_9).
connect_supplies
save_stage 4_2_cts
estimate_parasitics -placement
report_stage 4_2_cts
