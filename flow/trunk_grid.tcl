source flow/setup.tcl
source flow/stages.tcl
open_stage 4_4_trunk_input

# The met5 straps are cut over the gain table's clock gates, where the trunk
# needs more met5 tracks than the strap gaps hold (76 trunk nets across a
# cut against 56 tracks, trunk_26). The region is the smallest that let the
# trunk's detailed route converge (trunk_26).
cut_met5_straps {620 370 880 930}
save_stage 4_4_trunk_input
