set corner $::env(HANDOFF_CORNER)
set reports $::env(FLOW_DIR)/reports
set handoff_dir $::env(HANDOFF_DIR)

# CORNERS
# Each corner's extraction rules, and the SPEF that the flow extracted with them. The flow
# extracts no typical corner, so that one is extracted here.
set corners [dict create \
    ss_100C_1v60 [list $::env(RC_MAX_RULES) $reports/slow.spef] \
    tt_025C_1v80 [list $::env(RC_NOM_RULES) ""] \
    ff_n40C_1v95 [list $::env(RC_MIN_RULES) $reports/fast.spef]]
if {![dict exists $corners $corner]} {
    error "no corner $corner, only [dict keys $corners]"
}
lassign [dict get $corners $corner] rules flow_spef
set cell_library [file join [file dirname $::env(SLOW_LIB)] sky130_fd_sc_hd__$corner.lib]

# The SRAM's view is typical, so margins.sdc widens its delays at every corner but this one.
if {$corner eq "tt_025C_1v80"} {
    set ::env(SIGNOFF_ROLE) typical
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $cell_library
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DB)

# TIMING
# The SDC is a copy without set_driving_cell. The model would otherwise count the driver of the
# clock port into every arc, and the top counts its own.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {$flow_spef ne ""} {
    read_spef $flow_spef
} else {
    set spef $handoff_dir/spef/$::env(LEVEL)_$corner.spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}

report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2

# TIMING VIEW
set liberty $handoff_dir/lib/$::env(LEVEL)_$corner.lib
file mkdir [file dirname $liberty]
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(TOP) $liberty
