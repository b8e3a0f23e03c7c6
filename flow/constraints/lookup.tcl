# ---------------------------------------------------------------------
# lookup.tcl  Design queries that fail when nothing matches
# ---------------------------------------------------------------------

# OpenSTA only warns when a pattern matches nothing, and the command then
# applies to nothing. Every query in these constraints goes through here, so
# a renamed port or cell stops the read instead.

proc ports_matching {direction args} {
    set found {}
    foreach pattern $args {
        if {$direction eq "any"} {
            set matched [get_ports -quiet $pattern]
        } else {
            set matched [get_ports -quiet -filter "direction == $direction" $pattern]
        }
        if {![llength $matched]} {
            error "constraints: no $direction port matches '$pattern'"
        }
        lappend found {*}$matched
    }
    return $found
}

proc input_ports {args} {
    return [ports_matching input {*}$args]
}

proc output_ports {args} {
    return [ports_matching output {*}$args]
}

proc lib_cells_matching {args} {
    set found {}
    foreach pattern $args {
        set matched [get_lib_cells -quiet $pattern]
        if {![llength $matched]} {
            error "constraints: no library cell matches '$pattern'"
        }
        lappend found {*}$matched
    }
    return $found
}

proc clock_period {clock} {
    return [get_property [get_clocks $clock] period]
}

# Leaf pins by name under instances whose full name matches. The pattern
# serves both the hierarchical netlist of the flow and the flat one that
# sign-off writes.
proc leaf_pins {instance_pattern pin} {
    set found {}
    foreach candidate [get_pins -quiet -hierarchical */$pin] {
        if {[string match $instance_pattern/$pin [get_full_name $candidate]]} {
            lappend found $candidate
        }
    }
    if {![llength $found]} {
        error "constraints: no pin $pin under an instance matching '$instance_pattern'"
    }
    return $found
}
