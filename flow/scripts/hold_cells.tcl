# ---------------------------------------------------------------------
# hold_cells.tcl  Hold repair with the delay cells
# ---------------------------------------------------------------------

# The platform bars every *xp* cell, the HB delay cells among them, so
# hold repair builds its delays from chains of BUFx2 (run r14: up to eight
# in a row on one response input, about 3,100 hold buffers in all, 1,500
# of them in the east strip, which they took from 50% to 80% of its
# rows). The RVT delay cells are freed for the hold repair alone and
# barred again after it, so that setup and electrical repair never take
# them.
set ::pge_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc pge_repair_hold {} {
    foreach name $::pge_hold_cells {
        if {![llength [get_lib_cells -quiet $name]]} {
            error "hold_cells: delay cell $name is not loaded"
        }
    }
    set cells [get_lib_cells $::pge_hold_cells]
    unset_dont_use $cells
    set helper [expr {[info commands ::pge_repair_timing_helper] ne "" ? "::pge_repair_timing_helper" : "repair_timing_helper"}]
    set failed [catch {$helper -hold} message options]
    set_dont_use $cells
    if {$failed} {
        return -options $options $message
    }
}
