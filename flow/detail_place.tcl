source [file join [file dirname [info script]] open.tcl]

open_stage 7_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The stitched chains bring long nets from the scan pins.
repair_design

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
detailed_placement
improve_placement

# Spares go into the gaps of the legalized logic, which keeps its places, and stay where they are
# from here on.
source [file join [file dirname [info script]] spare_cells.tcl]
set logic_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend logic_cells $inst
    }
}

# Spares keep out of the bus band under the macro row and of the pin strips beside the macros,
# where the port-0 buses and the SRAM input buffers already fill the tracks. A cluster there sent
# a bus net round it and left a slew miss that the post-route rounds could not mend.
set spare_blockages {}
set macro_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
set row_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes { $box yMin }]]
set row_top [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box yMax }]]
set core [$block getCoreArea]
lappend spare_blockages [odb::dbBlockage_create $block [$core xMin] [expr {$row_bottom - [dbu $bus_band_depth]}] [$core xMax] $row_bottom]
foreach box $macro_boxes {
    lappend spare_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $spare_pin_strip]}] $row_bottom [$box xMin] $row_top]
    lappend spare_blockages [odb::dbBlockage_create $block [$box xMax] $row_bottom [expr {[$box xMax] + [dbu $spare_pin_strip]}] $row_top]
}
detailed_placement
foreach blockage $spare_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $logic_cells {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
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
