# takes the larger figure, so the SRAM bus pins rise from 0.04 ns to the data limit
proc tightened {kit_value limit} {
    return [expr {max($kit_value, $limit)}]
}

# single-width trunk on met5
set trunk_factor 0.5
