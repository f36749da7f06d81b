source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty $::env(SLOW_LIB)
    read_liberty $::env(SRAM_LIB)
}

proc read_timing {} {
    set_dont_use $::dont_use
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc open_stage {name {timing 1}} {
    read_views
    read_db $::flow_dir/$name.odb
    if {$timing} {
        read_timing
    }
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
}

# A plain flop's scan twin, or nothing for a cell that is no such flop.
proc scan_twin {master_name} {
    if {![regsub {^sky130_fd_sc_hd__(e?df)} $master_name {sky130_fd_sc_hd__s\1} twin]} {
        return ""
    }
    return $twin
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {um} {
    expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Keep-outs over the spares' open outputs on met1, where the router would otherwise pass over them,
# so that a metal-only change reaches them without moving a held wire. Extraction takes a keep-out
# for metal of no net, so they go before each extraction. Inputs get none: met2 kept clear over
# them walled in 172 tie pins at the detailed route.
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set met1 [[ord::get_db_tech] findLayer met1]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [string match spare_*_tap* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                foreach geometry [$iterm getGeometries] {
                    set rect [lindex $geometry 1]
                    odb::dbObstruction_create $block $met1 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
                }
            }
        }
    }
}

proc clear_keepouts {} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
}

# The eight SRAM macros as a dict: lane and bank to instance.
proc find_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_(slot|frequency)_bank\.u_macro$} [$inst getName] -> lane bank]} {
            error "SRAM instance [$inst getName] does not follow g_lane\[N\].u_lane.u_BANK_bank.u_macro"
        }
        dict set macros $lane $bank $inst
    }
    if {[dict size $macros] != 4} {
        error "expected the SRAMs of four lanes, found lanes [dict keys $macros]"
    }
    return $macros
}

# Stages behind the clock tree time the slow and the fast corner together. The SRAM has a typical
# view only, which serves both, derated by the SDC.
proc open_clocked_stage {name} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    foreach {corner library} [list slow $::env(SLOW_LIB) fast $::env(FAST_LIB)] {
        read_liberty -corner $corner $library
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
    read_db $::flow_dir/$name.odb
    read_clocked_timing
}

# The port budgets follow the built tree only when the SDC is read with clock_tree_built set.
proc read_clocked_timing {} {
    set_dont_use $::dont_use
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Parasitics of the routed wires, with the kit's maximum rules at the slow corner and its minimum
# rules at the fast one.
proc extract_corners {} {
    foreach {corner rules} [list slow $::env(RC_MAX_RULES) fast $::env(RC_MIN_RULES)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::flow_dir/reports/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/reports/$corner.spef
    }
}

proc report_stage {stage} {
    set reports $::flow_dir/reports
    file mkdir $reports
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} > $reports/${stage}_setup_$corner.txt
        report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} > $reports/${stage}_hold_$corner.txt
    }
    report_worst_slack -max -digits 3 > $reports/${stage}_slack.txt
    report_tns -max -digits 3 >> $reports/${stage}_slack.txt
    report_worst_slack -min -digits 3 >> $reports/${stage}_slack.txt
    report_tns -min -digits 3 >> $reports/${stage}_slack.txt
    puts [exec cat $reports/${stage}_slack.txt]
}

# ROUTER HOOKS
# Plain steps, which a router's hook file may replace with its own.
proc build_clock_trees {root_cell cells max_skew} {
    clock_tree_synthesis -root_buf $root_cell -buf_list $cells
}

proc fanout_endpoints {pins} {
    all_fanout -from $pins -endpoints_only -flat
}

proc fanin_startpoints {pins} {
    all_fanin -to $pins -startpoints_only -flat
}

proc repair_antenna_diodes {diode_cell margin} {
    repair_antennas $diode_cell -ratio_margin $margin
}

proc check_routing {name} {
    check_antennas -report_file $::flow_dir/reports/${name}_antenna.txt
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# Capacity and use of each routing cell and layer, for the congestion picture, and the overflow of
# each layer. Returns the total overflow in tracks, and leaves the most on one gcell in worst_overflow.
proc write_congestion_map {name} {
    set grid [[ord::get_db_block] getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set map [open $::flow_dir/reports/${name}_congestion.csv w]
    set summary [open $::flow_dir/reports/${name}_overflow.txt w]
    set total_overflow 0
    set ::worst_overflow 0
    puts $map "layer,x1,y1,x2,y2,capacity,usage"
    puts $summary [format "%-6s %10s %10s %12s %10s" layer capacity usage "over cells" overflow]
    foreach layer_name {met1 met2 met3 met4} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set total_capacity 0
        set total_usage 0
        set over_cells 0
        set overflow 0
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            for {set j 0} {$j < [llength $ys] - 1} {incr j} {
                set capacity [$grid getCapacity $layer $i $j]
                set usage [$grid getUsage $layer $i $j]
                set total_capacity [expr {$total_capacity + $capacity}]
                set total_usage [expr {$total_usage + $usage}]
                if {$usage > $capacity} {
                    incr over_cells
                    set overflow [expr {$overflow + $usage - $capacity}]
                    set ::worst_overflow [expr {max($::worst_overflow, $usage - $capacity)}]
                }
                puts $map [join [list $layer_name [um [lindex $xs $i]] [um [lindex $ys $j]] \
                    [um [lindex $xs [expr {$i + 1}]]] [um [lindex $ys [expr {$j + 1}]]] $capacity $usage] ,]
            }
        }
        puts $summary [format "%-6s %10.0f %10.0f %12d %10.0f" $layer_name $total_capacity $total_usage $over_cells $overflow]
        set total_overflow [expr {$total_overflow + $overflow}]
    }
    close $map
    close $summary
    return $total_overflow
}
