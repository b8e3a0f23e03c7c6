# ---------------------------------------------------------------------
# derate.sdc  On-chip variation derates
# ---------------------------------------------------------------------

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Macros with a typical view only
# The SRAM abstracts have no slow or fast Liberty, so their delays get 10%.
foreach macro $typical_only_macros {
    set_timing_derate -early 0.90 -cell_delay [lib_cells_matching */$macro]
    set_timing_derate -late  1.10 -cell_delay [lib_cells_matching */$macro]
}
