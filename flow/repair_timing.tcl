source [file join [file dirname [info script]] open.tcl]

open_clocked_stage 9_clock_tree

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement

# Repair moves and adds logic, so spares are added where a cell has moved out of their reach.
source [file join [file dirname [info script]] spare_cells.tcl]
add_spares [expr {$spare_passes + 1}]
keep_spares
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage tree
report_design_area

save_stage 10_repair_timing
