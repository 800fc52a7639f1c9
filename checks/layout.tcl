proc finish {failed} {
    puts [expr {$failed ? "FAIL" : "PASS"}]
    exit [expr {$failed != 0}]
}

proc fail {message} {
    puts "error: $message"
    finish 1
}

# a tool command that stops with an error fails the check
proc attempt {script} {
    if {[catch {uplevel 1 $script} message]} { fail $message }
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    fail "$name is not set"
}

# a database, or a DEF over the LEF files in CHECK_LEFS
proc open_layout {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    switch [file extension $path] {
        .odb {
            attempt { read_db $path }
        }
        .def {
            foreach lef [setting CHECK_LEFS] {
                if {![file readable $lef]} { fail "cannot read $lef" }
                attempt { read_lef $lef }
            }
            attempt { read_def $path }
        }
        default {
            fail "$path is neither a database (.odb) nor a DEF"
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { fail "$path holds no block" }
    return $block
}

proc microns {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# nets with the trunk rule, and those named in the list file
proc trunk_nets {block} {
    set rule [setting CHECK_TRUNK_RULE clock_trunk]
    set nets {}
    foreach net [$block getNets] {
        set ndr [$net getNonDefaultRule]
        if {$ndr ne "NULL" && [$ndr getName] eq $rule} { dict set nets [$net getName] $net }
    }
    if {[info exists ::env(CHECK_TRUNK_LIST)] && $::env(CHECK_TRUNK_LIST) ne ""} {
        set path $::env(CHECK_TRUNK_LIST)
        if {![file readable $path]} { fail "cannot read the trunk list $path" }
        set channel [open $path r]
        foreach line [split [read $channel] \n] {
            set name [string trim $line]
            if {$name eq "" || [string index $name 0] eq "#"} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} { fail "trunk net $name of $path is not in the database" }
            dict set nets $name $net
        }
        close $channel
    }
    return $nets
}

# every shape of a net as {layer kind xl yl xh yh}, kind wire, via or special,
# with one shape on each layer of a via
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    lappend shapes [list [[$shape getTechLayer] getName] wire \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    continue
                }
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] via \
                        [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                        [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
                }
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia]} {
                lappend shapes [list [[$box getTechLayer] getName] special [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set bounds [$via getBBox]
            set origin_x [expr {$center_x - ([$bounds xMin] + [$bounds xMax]) / 2}]
            set origin_y [expr {$center_y - ([$bounds yMin] + [$bounds yMax]) / 2}]
            foreach cut [$via getBoxes] {
                lappend shapes [list [[$cut getTechLayer] getName] via \
                    [expr {$origin_x + [$cut xMin]}] [expr {$origin_y + [$cut yMin]}] \
                    [expr {$origin_x + [$cut xMax]}] [expr {$origin_y + [$cut yMax]}]]
            }
        }
    }
    return $shapes
}
