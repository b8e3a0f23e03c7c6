# ---------------------------------------------------------------------
# fanout_tree.tcl  Buffer tree for a placed high-fanout net
# ---------------------------------------------------------------------

# build_fanout_tree net_name buffer_cells max_fanout
#   Splits the loads into groups of at most max_fanout by halving the
#   placement along its longer side, drives each group from a buffer near
#   its centre, and repeats on the new buffers until the net itself has
#   no more than max_fanout loads. Level k of the tree takes the k-th
#   buffer cell of the list, or the last one.
#
# The resizer buffers such a net along its wire instead, which for the
# scan enable gave a chain of some twenty buffers in a row.
proc build_fanout_tree {net_name buffer_cells max_fanout} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "fanout_tree: no net $net_name"
    }

    set level 0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
        if {[llength $loads] <= $max_fanout} {
            break
        }
        incr level

        # Groups by halving
        set pending [list $loads]
        set groups {}
        while {[llength $pending]} {
            set group [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[llength $group] <= $max_fanout} {
                lappend groups $group
                continue
            }
            set xs [lmap load $group {lindex $load 0}]
            set ys [lmap load $group {lindex $load 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -integer -index $axis $group]
            set half [expr {[llength $sorted] / 2}]
            lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
        }

        # One buffer a group, at the load nearest the group's centre, which
        # lies on rows even where the centre falls on a macro
        set buffer_cell [lindex $buffer_cells [expr {min($level, [llength $buffer_cells]) - 1}]]
        set index 0
        foreach group $groups {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load x y inst pin
                lappend pins [sta::find_pin [$inst getName]/$pin]
                incr sum_x $x
                incr sum_y $y
            }
            set centre_x [expr {$sum_x / double([llength $group])}]
            set centre_y [expr {$sum_y / double([llength $group])}]
            set nearest {}
            set best_distance inf
            foreach load $group {
                lassign $load x y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set nearest [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                }
            }
            set location $nearest
            insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins \
                -location $location \
                -buffer_name ${net_name}_tree_${level}_$index \
                -net_name ${net_name}_tree_${level}_$index
            incr index
        }
        puts "fanout_tree: $net_name level $level, [llength $loads] loads under $index buffers"
    }
}
