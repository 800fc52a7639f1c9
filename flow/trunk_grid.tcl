source flow/setup.tcl
source flow/stages.tcl
open_stage 4_4_trunk_input
set block [ord::get_db_block]

# The met5 straps are cut over the gain table's clock gates, where the trunk
# needs more met5 tracks than the strap gaps hold (76 trunk nets across a
# cut against 56 tracks, trunk_26). The grid's vias to met5 under the cut go
# with the straps, because their met5 pads crowded and shorted the trunk
# wires there. The region is the smallest that let the trunk's detailed
# route converge (trunk_26).
set region {620 370 880 930}
lassign [lmap value $region {dbu $value}] x0 y0 x1 y1
set pieces 0
set vias 0
foreach net [$block getNets] {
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
save_stage 4_4_trunk_input
