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
set channel 60.0
set free_height [expr {$core_height - 2 * $bank_height}]
set strip_height [expr {0.25 * $free_height}]

# macro top edges sit 1.1 um above a multiple of 6.9 um, which routed without overflow
proc on_grid {top} {
    return [expr {ceil(($top - 1.1) / 6.9) * 6.9 + 1.1}]
}

proc on_site {x} {
    global core_lx site_width
    return [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
}

set south_top [on_grid [expr {$core_ly + $strip_height + $bank_height}]]
set north_top [on_grid [expr {$core_uy - $strip_height - 6.9}]]
set north_bottom [expr {$north_top - $bank_height}]
set combiner_x [on_site [expr {$core_lx + $channel}]]
set bank_x [on_site [expr {$combiner_x + $combiner_width + $channel}]]

set c0 [find_macro $combiner_master *u_c0*]
set c1 [find_macro $combiner_master *u_c1*]
place_at $c0 R0 $combiner_x [expr {$south_top - $combiner_height}]
place_at $c1 MX $combiner_x [expr {[on_grid [expr {$north_bottom + $combiner_height}]] - $combiner_height}]
set row_end 0
foreach column {0 1 2 3} {
    set south [find_macro $bank_master *u_bank$column*]
    set north [find_macro $bank_master *u_bank[expr {$column + 4}]*]
    place_at $south R0 $bank_x [expr {$south_top - $bank_height}]
    place_at $north MX $bank_x $north_bottom
    set row_end [expr {$bank_x + $bank_width}]
    set bank_x [on_site [expr {$row_end + $channel}]]
}
if {$row_end > $core_ux - $channel} {
    error "the macro rows end at $row_end um, past the core edge at $core_ux um less one channel"
}
puts [format "floorplan: south row top %.2f, north row bottom %.2f, spine %.2f um, rows end at %.2f um" \
    $south_top $north_bottom [expr {$north_bottom - $south_top}] $row_end]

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
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} continue
    foreach candidate [list [expr {[microns [$box xMin]] - $channel / 2}] [expr {[microns [$box xMax]] + $channel / 2}]] {
        if {$candidate < $row_end && abs($candidate - $middle) < abs($trunk_x - $middle)} {
            set trunk_x $candidate
        }
    }
}
set trunk_x [expr {round(($trunk_x - 0.46) / 0.92) * 0.92 + 0.46}]
block_property spine_low $south_top
block_property spine_high $north_bottom
block_property trunk_x $trunk_x
block_property pin_middle $middle
puts [format "floorplan: spine %.2f to %.2f um, clock trunk column at x %.2f um" $south_top $north_bottom $trunk_x]

# pins
place_pin -pin_name clk -layer met2 -location [list [expr {$trunk_x - 0.23}] 0] -pin_size {0.28 2.0} -force_to_die_boundary
constrain_pins $south_top $north_bottom $middle
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 4

save_stage 2_floorplan
