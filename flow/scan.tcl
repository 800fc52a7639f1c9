source flow/setup.tcl
source flow/stages.tcl

# The placed database keeps the synthesis hierarchy, which would need module
# ports for every chain link. The stage starts from the placed DEF instead,
# so the database is flat from here on.
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $longlife/lef/$combiner_master.lef
read_lef $longlife/lef/$bank_master.lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $build/4_place.def
set block [ord::get_db_block]
connect_supplies

# floorplan figures, found again from the macros and the clock pin
set south_bank [[find_macro $bank_master *u_bank0*] getBBox]
set north_bank [[find_macro $bank_master *u_bank4*] getBBox]
set core [$block getCoreArea]
block_property spine_low [microns [$south_bank yMax]]
block_property spine_high [microns [$north_bank yMin]]
block_property corridor_south_top [microns [$south_bank yMin]]
block_property corridor_north_bottom [microns [$north_bank yMax]]
set clock_pin [[$block findBTerm clk] getBBox]
block_property trunk_x [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
block_property pin_middle [expr {[microns [expr {[$core xMin] + [$core xMax]}]] / 2}]

read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# clock of each scan flop, through the clock gates
proc clock_root {net} {
    set term [$net get1stBTerm]
    if {$term ne "NULL"} {
        return [$term getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set clock_in [[$iterm getInst] findITerm CLK]
            if {$clock_in eq "NULL"} {
                set clock_in [[$iterm getInst] findITerm A]
            }
            return [clock_root [$clock_in getNet]]
        }
    }
    error "[$net getName] has no driver"
}

set flops {}
array set domain {}
array set gated {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set domain($inst) [clock_root $clock_net]
    set gated($inst) [expr {[$clock_net getName] ne $domain($inst)}]
    lappend flops $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_first_stage {inst} {
    return [string match *first_stage* [$inst getName]]
}

# Serpentine through bands of 40 um, up the west half of a group and down
# the east half, so that both ends of a chain lie near the south edge.
proc serpentine {insts} {
    set band 40.0
    set by_x [lsort -real -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {increasing decreasing} {
        set keyed [lmap item $part {
            lassign $item inst x y
            set row [expr {int(floor($y / $band))}]
            set along [expr {$row % 2 ? -$x : $x}]
            list $inst $row $along
        }]
        set keyed [lsort -real -index 2 $keyed]
        lappend order {*}[lmap item [lsort -integer -$direction -index 1 $keyed] {lindex $item 0}]
    }
    return $order
}

# balanced chains cut in x, with the pclk flops at the end of the chain whose strip holds them
set chains 8
set clk_flops {}
set pclk_flops {}
foreach inst $flops {
    if {$domain($inst) eq "pclk"} {
        lappend pclk_flops $inst
    } else {
        lappend clk_flops $inst
    }
}
set total [llength $flops]
set pclk_x 0.0
foreach inst $pclk_flops {
    set pclk_x [expr {$pclk_x + [lindex [centre $inst] 0]}]
}
set pclk_x [expr {$pclk_x / [llength $pclk_flops]}]
set clk_by_x [lmap item [lsort -real -index 1 [lmap inst $clk_flops {list $inst [lindex [centre $inst] 0]}]] {lindex $item 0}]
set pclk_chain [expr {min($chains - 1, int($chains * [lsearch -sorted -real \
    -bisect [lmap inst $clk_by_x {lindex [centre $inst] 0}] $pclk_x] / double([llength $clk_by_x])))}]

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set take [expr {$chain == $pclk_chain ? $length - [llength $pclk_flops] : $length}]
    set order($chain) [serpentine [lrange $clk_by_x $start [expr {$start + $take - 1}]]]
    incr start $take
}
if {$start != [llength $clk_by_x]} {
    error "scan: $start of [llength $clk_by_x] clk flops placed in chains"
}

# The clk part of the pclk chain must end on a flop of the free tree, which
# clocks the lockup latch, and not on a synchronizer's first stage, which
# must feed its second stage alone (route_5 ended it on the flush
# synchronizer of the descriptor FIFO).
set clk_part $order($pclk_chain)
set last [lindex $clk_part end]
if {$gated($last) || [is_first_stage $last]} {
    for {set index [expr {[llength $clk_part] - 2}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $clk_part $index]
        if {!$gated($candidate) && ![is_first_stage $candidate]} break
    }
    set clk_part [linsert [lreplace $clk_part $index $index] end [lindex $clk_part $index]]
}
set order($pclk_chain) [concat $clk_part [serpentine $pclk_flops]]

# no chain ends on a synchronizer's first stage
for {set chain 0} {$chain < $chains} {incr chain} {
    set cells $order($chain)
    set index [expr {[llength $cells] - 1}]
    while {[is_first_stage [lindex $cells $index]]} {
        incr index -1
    }
    set order($chain) [linsert [lreplace $cells $index $index] end [lindex $cells $index]]
}

# stitching
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
set test_mode [[$block findBTerm test_mode] getNet]

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc place_near {inst target} {
    set box [$target getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set head [lindex $order($chain) 0]

    # input buffer at the pin
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set pin_box [$scan_in getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$scan_in getNet]
    set link [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $link

    puts $report "chain $chain [llength $order($chain)] scan_in\[$chain\] scan_out\[$chain\]"
    set position 0
    set previous ""
    foreach inst $order($chain) {
        if {$previous ne "" && $domain($previous) eq "clk" && $domain($inst) eq "pclk"} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            place_near $lockup $previous
            [$lockup findITerm D] connect $link
            [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set link [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$lockup findITerm Q] connect $link
            puts $report "$chain - lockup clk [$lockup getName]"
        }
        [$inst findITerm SCD] connect $link
        puts $report "$chain $position flop $domain($inst) [$inst getName]"
        set link [output_net $inst]
        set previous $inst
        incr position
    }

    # The chain's last flop reaches the scan_out port buffer through an and2
    # with test_mode, so that scan_out stays low in functional operation and
    # case analysis on test_mode removes the path from the chain tail.
    set driver [$scan_out getNet]
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal]} continue
        set port_buffer [$iterm getInst]
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        place_near $gate $port_buffer
        [$gate findITerm A] connect $link
        [$gate findITerm B] connect $test_mode
        set gate_output [odb::dbNet_create $block "scan_out_gated_$chain"]
        [$gate findITerm X] connect $gate_output
        puts $report "$chain - gate test_mode [$gate getName]"
        set tie_input [$port_buffer findITerm A]
        set tie_net [$tie_input getNet]
        $tie_input connect $gate_output
        foreach tie_iterm [$tie_net getITerms] {
            if {[$tie_iterm isOutputSignal]} {
                set tie [$tie_iterm getInst]
            }
        }
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}
close $report

# Scan enable is driven by a port buffer and a tree of buffers over clusters
# of at most 24 loads, because repair_design alone strings its buffers in a
# line (16 ns).
proc bisect {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

proc fanout_tree {root loads name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set level 0
    while {[llength $loads] > 24} {
        set points [lmap iterm $loads {
            lassign [centre [$iterm getInst]] x y
            list $iterm $x $y
        }]
        set inputs {}
        set count 0
        foreach group [bisect $points 24] {
            set buffer [odb::dbInst_create $block $master "${name}_buffer_${level}_$count"]
            set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
            $buffer setLocation [dbu $x] [dbu $y]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_${level}_$count"]
            [$buffer findITerm X] connect $net
            foreach point $group {
                [lindex $point 0] connect $net
            }
            lappend inputs [$buffer findITerm A]
            incr count
        }
        set loads $inputs
        incr level
    }
    foreach iterm $loads {
        $iterm connect $root
    }
}

set enable_port [[$block findBTerm scan_en] getNet]
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] scan_en_buffer]
set pin_box [[$block findBTerm scan_en] getBBox]
$enable_buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
$enable_buffer setPlacementStatus PLACED
set enable [odb::dbNet_create $block scan_enable]
set enable_loads [$enable_port getITerms]
foreach inst $flops {
    lappend enable_loads [$inst findITerm SCE]
}
[$enable_buffer findITerm A] connect $enable_port
[$enable_buffer findITerm X] connect $enable
fanout_tree $enable $enable_loads scan_enable
puts "scan: [llength $flops] flops in $chains chains, pclk flops end chain $pclk_chain behind one lockup latch"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
save_stage 4_1_scan

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
