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
# Couplings are grounded in both files, each scaled by the factor that the step gives it. Under
# on-chip variation, the timer's default, a setup check takes the data path and launch clock late
# and the capture clock early, and a hold check the reverse.
foreach lib $::env(CROSSTALK_LIBS) {
    read_liberty $lib
}
read_spef -min $::env(CROSSTALK_MIN_SPEF)
read_spef -max $::env(CROSSTALK_MAX_SPEF)
set ::clock_tree_built 1
source $::env(CROSSTALK_SDC)
set_propagated_clock [all_clocks]

proc value {number} {
    if {$number eq "" || abs($number) > 1e6} {
        return -
    }
    return [format %.5f $number]
}

# WINDOWS
# Each net's earliest and latest switching time of each edge, its slowest edge and its driver's
# fastest. A port's net has the port's name and takes its arrivals from the pins that it drives.
proc write_windows {path} {
    set clock_of [dict create]
    foreach clock [all_clocks] {
        foreach net [sta::find_clk_nets $clock] {
            dict lappend clock_of [$net getName] [get_name $clock]
        }
    }
    set periods {}
    foreach clock [all_clocks] {
        lappend periods "[get_name $clock]=[get_property $clock period]"
    }
    set port_driver [get_lib_pins */$::env(CROSSTALK_PORT_DRIVER)]
    set ports [dict create]
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
    set table [open $path w]
    puts $table "# periods [join $periods " "]"
    puts $table "net\tdriver\tcell\tr_rise_kohm\tr_fall_kohm\tpin_cap_pf\tclocks\tearly_rise\tlate_rise\tearly_fall\tlate_fall\tslowest_ns\tfast_rise_ns\tfast_fall_ns\tslow_rise_ns\tslow_fall_ns\tloads\tload_caps_pf"
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set drivers {}
        set loads {}
        set pin_cap 0.0
        set early(rise) 1e30
        set early(fall) 1e30
        set late(rise) -1e30
        set late(fall) -1e30
        set slowest 0.0
        set fast(rise) -
        set fast(fall) -
        set slow(rise) -
        set slow(fall) -
        set load_pins {}
        set load_caps {}
        foreach pin [get_pins -quiet -of_objects $net] {
            set lib_pin [$pin liberty_port]
            if {$lib_pin eq "NULL"} { set lib_pin "" }
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[get_property $pin direction] eq "output"} {
                lappend drivers [list $pin $cell $lib_pin]
            } else {
                lappend loads "[get_full_name $pin]:$cell"
                lappend load_pins $pin
                set capacitance 0.0
                if {$lib_pin ne ""} {
                    set capacitance [get_property $lib_pin capacitance]
                    set pin_cap [expr {$pin_cap + $capacitance}]
                }
                lappend load_caps [format %.6f $capacitance]
            }
            foreach edge {rise fall} {
                set late_arrival [get_property $pin arrival_max_$edge]
                if {$late_arrival ne "" && abs($late_arrival) < 1e6 && $late_arrival > $late($edge)} {
                    set late($edge) $late_arrival
                }
                set slew [get_property $pin slew_max_$edge]
                if {$slew ne "" && $slew > $slowest} {
                    set slowest $slew
                }
            }
        }
        if {[dict exists $ports $name]} {
            if {[dict get $ports $name] eq "input"} {
                lappend drivers [list {} port $port_driver]
            } else {
                lappend loads "port:$name"
                set port [get_ports $name]
                set farads [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
                lappend load_caps [format %.6f [expr {$farads * 1e12}]]
            }
        }
        set driver_name -
        set cell -
        set r_rise -
        set r_fall -
        if {[llength $drivers] == 1} {
            lassign [lindex $drivers 0] pin cell lib_pin
            if {$pin ne ""} {
                set driver_name [get_full_name $pin]
                set starts [list $pin]
                foreach edge {rise fall} {
                    set fast($edge) [value [get_property $pin slew_min_$edge]]
                    set slow($edge) [value [get_property $pin slew_max_$edge]]
                }
            } else {
                set driver_name port
                set starts $load_pins
                foreach edge {rise fall} {
                    foreach load $load_pins {
                        set slew [get_property $load slew_min_$edge]
                        if {$fast($edge) eq "-" || $slew < $fast($edge)} {
                            set fast($edge) [value $slew]
                        }
                        set slew [get_property $load slew_max_$edge]
                        if {$slow($edge) eq "-" || $slew > $slow($edge)} {
                            set slow($edge) [value $slew]
                        }
                    }
                }
            }
            foreach start $starts {
                foreach edge {rise fall} {
                    set early_arrival [get_property $start arrival_min_$edge]
                    if {$early_arrival ne "" && abs($early_arrival) < 1e6 && $early_arrival < $early($edge)} {
                        set early($edge) $early_arrival
                    }
                }
            }
            if {$lib_pin ne ""} {
                set r_rise [get_property $lib_pin drive_resistance_max_rise]
                set r_fall [get_property $lib_pin drive_resistance_max_fall]
            }
        }
        set clocks -
        if {[dict exists $clock_of $name]} {
            set clocks [join [lsort -unique [dict get $clock_of $name]] ,]
        }
        puts $table [join [list $name $driver_name $cell $r_rise $r_fall $pin_cap $clocks \
            [value $early(rise)] [value $late(rise)] [value $early(fall)] [value $late(fall)] [value $slowest] \
            $fast(rise) $fast(fall) $slow(rise) $slow(fall) [join $loads ,] [join $load_caps ,]] \t]
    }
    close $table
}

if {$::env(CROSSTALK_STEP) eq "window"} {
    set sta_crpr_enabled 1
    sta::worst_slack_cmd max
    write_windows $out_dir/windows.tsv
    puts "crosstalk: timed"
    exit 0
}

# STAGE DELAYS
# For the comparison with a full simulation: the worst late path through each listed net's driver
# and receiver, reported with every pin's increment.
if {$::env(CROSSTALK_STEP) eq "stages"} {
    set sta_crpr_enabled 0
    set report [open $out_dir/stages.txt w]
    foreach line [split [string trim [read [open $::env(CROSSTALK_STAGE_LIST)]]] "\n"] {
        lassign $line net driver receiver
        puts $report "STAGE $driver $receiver"
        close $report
        report_checks -path_delay max -through [get_pins $driver] -through [get_pins $receiver] -format full \
            -fields {input_pins slew cap} -digits 4 >> $out_dir/stages.txt
        set report [open $out_dir/stages.txt a]
    }
    close $report
    puts "crosstalk: timed"
    exit 0
}

# Nets along a path. A port's net has the port's name.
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

# WAVEFORM CHANGES
# Each listed net arc gets the timer's own delay and slew plus the change that the waveforms give.
# Every value is read before the first is set, since a setting starts a new delay calculation.
proc arc_end {name} {
    if {[string match port:* $name]} {
        return [get_ports [string range $name 5 end]]
    }
    return [get_pins $name]
}

if {[info exists ::env(CROSSTALK_CHANGES)]} {
    set changes {}
    set lines [open $::env(CROSSTALK_CHANGES)]
    while {[gets $lines line] >= 0} {
        lassign $line driver load edge side delay slew
        set from [arc_end $driver]
        set to [arc_end $load]
        set arcs [get_timing_edges -from $from -to $to]
        if {[llength $arcs] != 1} {
            fail "no single net arc from $driver to $load"
        }
        set now [get_property $arcs delay_${side}_$edge]
        set now_slew [get_property $to slew_${side}_$edge]
        if {$now eq "" || $now_slew eq ""} {
            fail "no $side $edge delay from $driver to $load"
        }
        lappend changes [list $from $to $edge $side [expr {$now + $delay}] [expr {max(0.0, $now_slew + $slew)}]]
    }
    close $lines
    foreach change $changes {
        lassign $change from to edge side delay slew
        set_assigned_delay -net -$edge -$side -from $from -to $to $delay
        set_assigned_transition -$edge -$side $slew $to
    }
    puts "crosstalk: [llength $changes] net arcs changed"
}

# SETUP
# Judged without the shared-clock credit, which the script gives back for the derates only. For
# each path below zero it needs the last pin that launch and capture clock share and that pin's
# earliest arrivals.
set summary [open $out_dir/timing.txt w]
set paths [open $out_dir/setup_paths.tsv w]
puts $paths "endpoint\trank\tslack_ns\tstartpoint\tcommon\tcommon_early_rise\tcommon_early_fall\tdata_nets\tcapture_nets"
set sta_crpr_enabled 0
set worst [sta::worst_slack_cmd max]
puts $summary [format "setup worst %.4f ns without credit" [expr {$worst * 1e9}]]
set per_endpoint $::env(CROSSTALK_PATHS_PER_ENDPOINT)
set found [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count $per_endpoint \
               -slack_max 0.0 -sort_by_slack]
# The path ends are read first: a property query can start a new search and free them.
set rank 0
set last_end {}
set listed {}
foreach end $found {
    set endpoint [get_full_name [$end pin]]
    if {$endpoint ne $last_end} {
        set rank 0
        set last_end $endpoint
    }
    incr rank
    set launch [lreverse [[$end path] pins]]
    set common {}
    set capture {}
    set target [$end target_clk_path]
    if {$target ne "NULL" && $target ne ""} {
        set capture_pins [lreverse [$target pins]]
        set index 0
        while {$index < [llength $launch] && $index < [llength $capture_pins]
               && [lindex $launch $index] eq [lindex $capture_pins $index]} {
            incr index
        }
        if {$index > 0} {
            set pin [lindex $capture_pins [expr {$index - 1}]]
            if {![$pin is_top_level_port]} {
                set common $pin
            }
        }
        set capture [path_nets $target]
    }
    lappend listed [list $endpoint $rank [format %.4f [expr {[$end slack] * 1e9}]] \
        [get_full_name [get_property $end startpoint]] $common [join [path_nets [$end path]] ,] [join $capture ,]]
}
foreach item $listed {
    lassign $item endpoint rank slack startpoint common data capture
    set early_rise -
    set early_fall -
    set common_name -
    if {$common ne ""} {
        set common_name [get_full_name $common]
        set early_rise [value [get_property $common arrival_min_rise]]
        set early_fall [value [get_property $common arrival_min_fall]]
    }
    puts $paths [join [list $endpoint $rank $slack $startpoint $common_name $early_rise $early_fall $data $capture] \t]
}
close $paths
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pin net} -digits 5 > $out_dir/setup.rpt

# HOLD
# Judged with the credit: both edges are one event.
set sta_crpr_enabled 1
set worst [sta::worst_slack_cmd min]
set below 0
foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    if {[$end slack] < 0.0} {
        incr below
    }
}
puts $summary [format "hold worst %.4f ns, %d endpoints below zero" [expr {$worst * 1e9}] $below]
set holds [open $out_dir/hold_paths.tsv w]
puts $holds "rank\tslack_ns\tstartpoint\tendpoint\tdata_nets\tcapture_nets"
set rank 0
set hold_count 10
if {[info exists ::env(CROSSTALK_HOLD_PATHS)]} {
    set hold_count $::env(CROSSTALK_HOLD_PATHS)
}
foreach end [sta::find_timing_paths -path_delay min -group_path_count $hold_count -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    set capture {}
    set target [$end target_clk_path]
    if {$target ne "NULL" && $target ne ""} {
        set capture [path_nets $target]
    }
    puts $holds [join [list $rank [format %.4f [expr {[$end slack] * 1e9}]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [$end pin]] [join [path_nets [$end path]] ,] [join $capture ,]] \t]
}
close $holds
close $summary
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pin net} -digits 5 > $out_dir/hold.rpt
set windows_name windows_next.tsv
if {[info exists ::env(CROSSTALK_WINDOWS_NAME)]} {
    set windows_name $::env(CROSSTALK_WINDOWS_NAME)
}
write_windows $out_dir/$windows_name
puts "crosstalk: timed"
