source [file join [file dirname [info script]] open.tcl]

open_stage 1_floorplan 0
set block [ord::get_db_block]

# What the revision keeps: outline, rows, tracks, pins, macros and keep-outs. The standard cells
# and their nets go, because the revision brings a netlist of its own.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

write_def $flow_dir/1_floorplan_frozen.def
