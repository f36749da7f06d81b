proc fail {message} {
    puts stderr "crosstalk: $message"
    exit 1
}

# VIEWS
foreach lef $::env(CROSSTALK_LEFS) {
    read_lef $lef
}
read_def $::env(CROSSTALK_DEF)
set tech [ord::get_db_tech]
set out_dir $::env(CROSSTALK_OUT)

# EXTRACTION
# The kit's rules for the corner, with every coupling capacitance at or above the threshold kept.
if {$::env(CROSSTALK_STEP) eq "extract"} {
    foreach {layer ohms} $::env(CROSSTALK_RESISTANCES) {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CROSSTALK_RULES) -coupling_threshold $::env(CROSSTALK_THRESHOLD)
    write_spef $out_dir/extracted.spef
    puts "crosstalk: extracted"
    exit 0
}

# TIMING
# Max parasitics carry each coupling at twice its value and min parasitics without it. Under
# on-chip variation, the timer's default, a setup check takes the data path and launch clock late
# and the capture clock early, and a hold check the reverse, so neither clock gains from coupling.
foreach lib $::env(CROSSTALK_LIBS) {
    read_liberty $lib
}
read_spef -min $::env(CROSSTALK_MIN_SPEF)
read_spef -max $::env(CROSSTALK_MAX_SPEF)
set ::clock_tree_built 1
source $::env(CROSSTALK_SDC)
set_propagated_clock [all_clocks]

proc pin_name {pin} {
    return [get_full_name $pin]
}

# Nets along a path, from its launch clock source to its end. A port's net has the port's name.
proc path_nets {path} {
    set nets {}
    foreach pin [$path pins] {
        if {[$pin is_top_level_port]} {
            lappend nets [get_full_name $pin]
        } elseif {[sta::pin_direction $pin] in {output bidirect}} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
    return [lsort -unique $nets]
}

# Setup is judged without crediting the tree that launch and capture share, since the two edges
# are a cycle apart and the neighbours of a shared net may switch at one and not at the other.
# Hold is judged with it: both edges are one event.
set summary [open $out_dir/timing.txt w]
set paths [open $out_dir/paths.tsv w]
puts $paths "check\trank\tslack_ns\tstartpoint\tendpoint\tdata_nets\tcapture_nets"
foreach {check side credit} {setup max 0 hold min 1} {
    set sta_crpr_enabled $credit
    set worst [sta::worst_slack_cmd $side]
    set below 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max 0.0] {
        if {[$end slack] < 0.0} {
            incr below
        }
    }
    set ranked [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ranked] == 0} {
        fail "no $check path found"
    }
    puts $summary [format "%s worst %.4f ns, %d endpoints below zero" $check [expr {$worst * 1e9}] $below]
    set rank 0
    foreach end [lrange $ranked 0 9] {
        incr rank
        set path [$end path]
        set capture {}
        set target [$end target_clk_path]
        if {$target ne "NULL" && $target ne ""} {
            set capture [path_nets $target]
        }
        puts $paths [join [list $check $rank [format %.4f [expr {[$end slack] * 1e9}]] \
            [pin_name [get_property $end startpoint]] [pin_name [$end pin]] [join [path_nets $path] ,] [join $capture ,]] \t]
    }
    report_checks -path_delay $side -format full_clock_expanded -fields {cap slew net} -digits 3 > $out_dir/$check.rpt
}
close $paths
set sta_crpr_enabled 1
puts $summary [format "setup with shared-clock credit %.4f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
close $summary

# NETS
# For the glitch bound: each net's driver and its holding resistance, the fastest edge that the
# driver gives at this corner, the receivers' pin capacitance and the receiving pins.
if {$::env(CROSSTALK_NETS) ne ""} {
    set clock_nets [dict create]
    foreach clock [all_clocks] {
        foreach net [sta::find_clk_nets $clock] {
            dict set clock_nets [$net getName] 1
        }
    }
    # An input port is held by the driving cell that the SDC gives every input.
    set port_driver [get_lib_pins */$::env(CROSSTALK_PORT_DRIVER)]
    # A port's net has the port's name.
    set ports [dict create]
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [list $port [get_property $port direction]]
    }
    set table [open $::env(CROSSTALK_NETS) w]
    puts $table "net\tdriver\tcell\tr_rise_kohm\tr_fall_kohm\tslew_ns\tpin_cap_pf\tclock\tloads"
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set driver {}
        set loads {}
        set pin_cap 0.0
        foreach pin [get_pins -quiet -of_objects $net] {
            set lib_pin [$pin liberty_port]
            if {$lib_pin eq "NULL"} { set lib_pin "" }
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                lappend driver [list $pin $cell $lib_pin]
            } else {
                lappend loads "[get_full_name $pin]:$cell"
                if {$lib_pin ne ""} {
                    set pin_cap [expr {$pin_cap + [get_property $lib_pin capacitance]}]
                }
            }
        }
        if {[dict exists $ports $name]} {
            lassign [dict get $ports $name] port direction
            if {$direction eq "input"} {
                lappend driver [list $port port $port_driver]
            } else {
                lappend loads "port:$name"
            }
        }
        if {[llength $driver] != 1} {
            puts $table [join [list $name - - - - - $pin_cap [dict exists $clock_nets $name] [join $loads ,]] \t]
            continue
        }
        lassign [lindex $driver 0] pin cell lib_pin
        set r_rise -
        set r_fall -
        if {$lib_pin ne ""} {
            set r_rise [get_property $lib_pin drive_resistance_max_rise]
            set r_fall [get_property $lib_pin drive_resistance_max_fall]
        }
        set slew [get_property $pin slew_min]
        puts $table [join [list $name [get_full_name $pin] $cell $r_rise $r_fall $slew $pin_cap \
            [dict exists $clock_nets $name] [join $loads ,]] \t]
    }
    close $table
}
puts "crosstalk: timed"
