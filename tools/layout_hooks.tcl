# LAYOUT HOOKS
# laypnr's own options and commands, in place of the plain steps of flow/open.tcl.

# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_trees {root_cell cells max_skew} {
    clock_tree_synthesis -root_buf $root_cell -buf_list $cells -max_skew $max_skew
}

# laypnr names OpenSTA's all_fanout get_fanout, and all_fanin get_fanin.
proc fanout_endpoints {pins} {
    get_fanout -from $pins -endpoints_only
}

proc fanin_startpoints {pins} {
    get_fanin -to $pins -startpoints_only -flat
}

# Diodes only, because the default repair also adds repeaters and load gates whose outputs are
# left open, which the structure check of the netlist would have to allow.
proc repair_antenna_diodes {diode_cell margin} {
    repair_antennas $diode_cell -diode_only -ratio_margin $margin
}

# The router's rule check, without routing, and a trace of the wires for opens.
proc check_routing {name} {
    set reports $::flow_dir/reports
    check_antennas -report_file $reports/${name}_antenna.txt
    detailed_route -check_only -output_drc $reports/${name}_drc.rpt
    check_wiring
}
