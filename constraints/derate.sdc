# =============================================================================
# derate.sdc
# On-chip variation for cells, nets and SRAMs
# =============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, used at every corner, so their
# delays take 10% each way in place of the 5% of the other cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]
