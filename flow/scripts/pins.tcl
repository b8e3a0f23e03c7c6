# ---------------------------------------------------------------------
# pins.tcl  Port ordering and edge pin placement
# ---------------------------------------------------------------------

# ordered_ports block patterns
#   Signal ports matching the patterns, a bus's bits in ascending order
#   and buses in the order of the patterns. A pattern that matches
#   nothing is an error.
proc ordered_ports {block patterns} {
    set ordered {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"
                && $name ni $ordered} {
                lappend matched $name
            }
        }
        if {![llength $matched]} {
            error "pins: no port of [$block getName] matches $pattern"
        }
        lappend ordered {*}[lsort -command compare_port_bits $matched]
    }
    return $ordered
}

proc compare_port_bits {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# place_edge_pins names layer side tracks
#   Spreads the pins evenly over the given track coordinates (um) of one
#   die edge (west, east, north or south), in order.
proc place_edge_pins {names layer side tracks} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "pins: $count pins on the $side edge need more than [llength $tracks] free $layer tracks"
    }

    set pin_length 0.192
    set pin_width  0.024
    set step [expr {double([llength $tracks]) / $count}]
    set index 0
    foreach name $names {
        set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        switch -- $side {
            west  { set xy [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $track] }
            east  { set xy [list [expr {[$die xMax] / double($dbu) - $pin_length / 2}] $track] }
            south { set xy [list $track [expr {[$die yMin] / double($dbu) + $pin_length / 2}]] }
            north { set xy [list $track [expr {[$die yMax] / double($dbu) - $pin_length / 2}]] }
        }
        if {$side in {west east}} {
            set size [list $pin_length $pin_width]
        } else {
            set size [list $pin_width $pin_length]
        }
        place_pin -pin_name $name -layer $layer -location $xy -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "pins: %d pins on the %s edge, %s, from %.3f to %.3f" $count $side $layer \
        [lindex $tracks [expr {int(0.5 * $step)}]] [lindex $tracks [expr {int(($count - 0.5) * $step)}]]]
}

# tracks_between layer lo hi
#   Coordinates of the layer's tracks strictly between lo and hi (um)
proc tracks_between {layer_name lo hi} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set all [$grid getGridY]
    } else {
        set all [$grid getGridX]
    }
    set tracks {}
    foreach coordinate $all {
        set um [expr {$coordinate / double($dbu)}]
        if {$um > $lo && $um < $hi} {
            lappend tracks $um
        }
    }
    return $tracks
}
