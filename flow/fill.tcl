source [file join [file dirname [info script]] open.tcl]

open_clocked_stage 14_eco

set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Decap cells take every gap they fit, and fill cells the rest, so that the wells run unbroken to
# the taps. The decaps' contacts lie under the rails only, so they are placed after routing.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_routing fill

# REPORTS
extract_corners
report_stage final
report_design_area
report_clock_skew > $flow_dir/reports/final_skew.txt
report_clock_skew -hold >> $flow_dir/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/final_limits.txt

# SPARE MAP
set spare_map [open $flow_dir/reports/spares.tsv w]
puts $spare_map "instance\tcell\tfunction\tregion\tx\ty\tgroup"
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([a-z]+\d?)_(tap)?\d+_([a-z_0-9]+)_\d+$} [$inst getName] -> region tap function]} continue
    set box [$inst getBBox]
    puts $spare_map [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] $function $region \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [expr {$tap eq "" ? "cluster" : "tap"}]]
}
close $spare_map

save_stage 15_fill
write_def $flow_dir/final.def
write_verilog -remove_cells $physical_cells $flow_dir/final.v
