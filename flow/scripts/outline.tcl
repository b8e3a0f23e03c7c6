# ---------------------------------------------------------------------
# outline.tcl  Die, core and halo of a level for ORFS
# ---------------------------------------------------------------------

# tclsh outline.tcl pge_slice|pge_top die|core|halo
lassign $argv level area
source [file join [file dirname [file normalize [info script]]] .. floorplan.tcl]

switch -- $level/$area {
    pge_slice/die {
        puts "0 0 $slice_width $slice_height"
    }
    pge_slice/core {
        puts [format "%.3f %.3f %.3f %.3f" $slice_margin $slice_margin \
            [expr {$slice_width - $slice_margin}] [expr {$slice_height - $slice_margin}]]
    }
    pge_slice/halo {
        puts $macro_halo
    }
    pge_top/die -
    pge_top/core {
        puts "0 0 $die_width $die_height"
    }
    pge_top/halo {
        puts $top_halo
    }
    default {
        puts stderr "outline: unknown request '$level $area'"
        exit 1
    }
}
