source [file join [file dirname [info script]] open.tcl]

open_stage 7_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The stitched chains bring long nets from the scan pins.
repair_design

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
detailed_placement
improve_placement

# SPARE CELLS
source [file join [file dirname [info script]] spare_cells.tcl]
for {set pass 1} {$pass <= $spare_passes} {incr pass} {
    if {[add_spares $pass] == 0} break
}
keep_spares
check_placement -verbose

# REPORTS
estimate_parasitics -placement
file mkdir $flow_dir/reports
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $flow_dir/reports/place_paths.txt
report_worst_slack -max > $flow_dir/reports/place_slack.txt
report_tns >> $flow_dir/reports/place_slack.txt
report_design_area >> $flow_dir/reports/place_slack.txt

# Buffers from the scan stitch and the repair join the supply nets here.
global_connect

save_stage 8_detail_place
write_def $flow_dir/8_detail_place.def
