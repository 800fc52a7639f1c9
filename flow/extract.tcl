source flow/setup.tcl
source flow/stages.tcl
open_stage $::env(EXTRACT_STAGE)
extract_corner $::env(EXTRACT_CORNER) $::env(EXTRACT_SPEF)

# Each signal net's terminal count beside the SPEF, so that the opens check
# also finds a pin that the extracted network leaves out: route_16's ECO
# cut pclk from its port, and the SPEF's pclk net listed only the two cell
# pins that its remaining wire joined.
set channel [open $::env(EXTRACT_SPEF).pins w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$count >= 2} { puts $channel "[$net getName] $count" }
}
close $channel
