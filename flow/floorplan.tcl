source flow/setup.tcl
open_stage 1_synth
set block [ord::get_db_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite unithd] ne "NULL"} { set site [$lib findSite unithd] }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]

# the checkerboard puts one tap every two tap distances in each row, and
# utilization counts taps with the cells, as the placer and sign-off do
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set utilization 0.46
set aspect 2.0
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps %.2f%% of free rows" $cell_area $macro_area [expr {100 * $tap_share}]]
puts [format "floorplan: core %.0f um2 at %.0f%% is %.2f x %.2f um, aspect %.3f" \
    $core_area [expr {100 * $utilization}] $core_width $core_height [expr {$core_width / $core_height}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/make_tracks.tcl

# macro rows
set combiner_master_db [[ord::get_db] findMaster $combiner_master]
set bank_master_db [[ord::get_db] findMaster $bank_master]
set combiner_width [microns [$combiner_master_db getWidth]]
set combiner_height [microns [$combiner_master_db getHeight]]
set bank_width [microns [$bank_master_db getWidth]]
set bank_height [microns [$bank_master_db getHeight]]

# Channels are 60 um, and 100 um where the south pins come in. The outer strips
# are routing corridors for the port-0 nets that turn under each macro's
# outer edge (at most 40 per macro, on met3 at 0.68 um), so 54.4 um gives
# twice the tracks. The rest of the height goes to the spine.
set channels {60.0 60.0 100.0 100.0 100.0}
set corridor [expr {20 * $row_height}]
set south_bottom [expr {$core_ly + $corridor}]
set north_top [expr {$core_uy - $corridor}]

proc on_site {x} {
    global core_lx site_width
    return [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
}

proc on_row {y} {
    global core_ly row_height
    return [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
}

# Macros keep their outer edge on the corridor, south row upright, north
# row mirrored. The 0.15 um offset puts their met3 side pins on the met3
# tracks, which the row grid misses by that much.
set pin_offset 0.15

set c0 [find_macro $combiner_master *u_c0*]
set c1 [find_macro $combiner_master *u_c1*]
set x [on_site [expr {$core_lx + [lindex $channels 0]}]]
place_at $c0 R0 $x [expr {[on_row $south_bottom] + $pin_offset}]
place_at $c1 MX $x [expr {[on_row $north_top] - $pin_offset - $combiner_height}]
set row_end [expr {$x + $combiner_width}]
set channel_spans [list [list $core_lx $x]]
foreach column {0 1 2 3} {
    set x [on_site [expr {$row_end + [lindex $channels [expr {$column + 1}]]}]]
    lappend channel_spans [list $row_end $x]
    set south [find_macro $bank_master *u_bank$column*]
    set north [find_macro $bank_master *u_bank[expr {$column + 4}]*]
    place_at $south R0 $x [expr {[on_row $south_bottom] + $pin_offset}]
    place_at $north MX $x [expr {[on_row $north_top] - $pin_offset - $bank_height}]
    set row_end [expr {$x + $bank_width}]
}
if {$row_end > $core_ux - 200.0} {
    error "the macro rows end at $row_end um, too close to the core edge at $core_ux um for the east bay"
}
set south_top [expr {[on_row $south_bottom] + $pin_offset + $bank_height}]
set north_bottom [expr {[on_row $north_top] - $pin_offset - $bank_height}]
puts [format "floorplan: corridors %.2f um, spine %.2f to %.2f um (%.2f um), rows end at %.2f um" \
    $corridor $south_top $north_bottom [expr {$north_bottom - $south_top}] $row_end]

# corridors without cells or rows
set corridor_low [list $core_lx $core_ly $row_end [on_row $south_bottom]]
set corridor_high [list $core_lx [on_row $north_top] $row_end $core_uy]
create_blockage -region $corridor_low
create_blockage -region $corridor_high
block_property corridor_south_top [expr {[on_row $south_bottom] + $pin_offset}]
block_property corridor_north_bottom [expr {[on_row $north_top] - $pin_offset}]
block_property row_end $row_end

# keep-outs
set halo_x 5.0
set halo_y [expr {2 * $row_height}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# rows out of the corridors, so that they carry neither taps nor rails
set corridor_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    foreach area [list $corridor_low $corridor_high] {
        lassign $area x1 y1 x2 y2
        if {[$box yMin] >= [dbu $y1] && [$box yMax] <= [dbu $y2] && [$box xMin] < [dbu $x2]} { set inside 1 }
    }
    if {!$inside} continue
    set east [dbu [on_site $row_end]]
    if {[$box xMax] > $east} {
        set sites [expr {([$box xMax] - $east) / [$site getWidth]}]
        odb::dbRow_create $block [$row getName]_east $site $east [$box yMin] [$row getOrient] HORIZONTAL $sites [$site getWidth]
    }
    odb::dbRow_destroy $row
    incr corridor_rows
}
puts "floorplan: $corridor_rows rows taken out of the corridors"

# soft blockages at channel mouths, so that global placement leaves the channel ends to the router
set mouth 40.0
set mouths 0
foreach inst $macros {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set low [microns [$box yMin]]
    set high [microns [$box yMax]]
    set neighbour_right $core_lx
    set neighbour ""
    foreach other $macros {
        set other_box [$other getBBox]
        set other_right [microns [$other_box xMax]]
        if {$other_right > $left || $other_right <= $neighbour_right} continue
        if {[microns [$other_box yMax]] < $low || [microns [$other_box yMin]] > $high} continue
        set neighbour_right $other_right
        set neighbour $other_box
    }
    if {$neighbour ne ""} {
        set low [expr {max($low, [microns [$neighbour yMin]])}]
        set high [expr {min($high, [microns [$neighbour yMax]])}]
    }
    create_blockage -soft -region [list $neighbour_right $low $left [expr {$low + $mouth}]]
    create_blockage -soft -region [list $neighbour_right [expr {$high - $mouth}] $left $high]
    incr mouths 2
}
puts "floorplan: [llength $macros] macros, halo $halo_x x $halo_y um, $mouths soft blockages at channel mouths"

# clock trunk column in the channel nearest the middle of the core
set middle [expr {($core_lx + $core_ux) / 2}]
set trunk_x $core_lx
foreach span $channel_spans {
    set candidate [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    if {abs($candidate - $middle) < abs($trunk_x - $middle)} {
        set trunk_x $candidate
        set trunk_span $span
    }
}
set trunk_x [expr {round(($trunk_x - 0.46) / 0.92) * 0.92 + 0.46}]
block_property spine_low $south_top
block_property spine_high $north_bottom
block_property trunk_x $trunk_x
puts [format "floorplan: spine %.2f to %.2f um, clock trunk column at x %.2f um" $south_top $north_bottom $trunk_x]

# South pins come in through the three wide channels, clocks, resets and
# test in the trunk's, so that no pin net runs along a corridor.
set south_spans {}
foreach span [lrange $channel_spans 2 4] {
    lappend south_spans [list [expr {[lindex $span 0] + 10.0}] [expr {[lindex $span 1] - 10.0}]]
}
set index 0
foreach span $south_spans {
    block_property south_low_$index [lindex $south_spans $index 0]
    block_property south_high_$index [lindex $south_spans $index 1]
    incr index
}

# pins
place_pin -pin_name clk -layer met4 -location [list $trunk_x 0] -pin_size {0.6 2.0} -force_to_die_boundary
place_pin -pin_name pclk -layer met4 -location [list [expr {$trunk_x + 4.6}] 0] -pin_size {0.6 2.0} -force_to_die_boundary
constrain_pins $south_top $north_bottom $south_spans
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 1.38

save_stage 2_floorplan
