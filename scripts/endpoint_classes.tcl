source [file join [file dirname [info script]] .. flow open.tcl]

# STAGE
# Stages from the clock tree on are timed with the built tree at the slow corner, and those from
# global routing on with the routed estimate.
set stage $::env(CLASS_STAGE)
if {![regexp {^(\d+)_} $stage -> number] || $number < 5 || $number > 12} {
    error "stage $stage is not one from placement to global routing"
}
if {$number >= 9} {
    open_clocked_stage $stage
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {$number >= 11} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    set corner_option [list -corner slow]
} else {
    open_stage $stage
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set corner_option {}
}

# CLASSES
# The first class whose rule matches a path's start or end takes it.
set classes {
    "resets and crossings" {start {rst_n|u_core_reset|u_parser_reset|u_input_fifo} end {u_input_fifo|_sync\.}}
    "ports"                {start {^[^/.]+$} end {^[^/.]+$}}
    "SRAM read data"       {start {u_macro/} end {}}
    "SRAM inputs"          {start {} end {u_macro/}}
    "configuration to rebuild" {start {^u_packet_decoder\.} end {}}
    "rebuild engine"       {start {^u_rebuild\.} end {^u_rebuild\.}}
    "refill decision"      {start {^u_(refill|sequencer)\.} end {^u_(refill|sequencer)\.}}
    "lane round"           {start {^g_lane} end {^g_lane}}
}

proc classify {start end} {
    foreach {name rule} $::classes {
        set start_rule [dict get $rule start]
        set end_rule [dict get $rule end]
        if {$name eq "configuration to rebuild"} {
            if {[regexp $start_rule $start] && [regexp {^u_rebuild\.} $end]} {
                return $name
            }
            continue
        }
        if {($start_rule ne "" && [regexp $start_rule $start]) || ($end_rule ne "" && [regexp $end_rule $end])} {
            return $name
        }
    }
    return "other"
}

# ENDPOINTS BELOW THE SLACK
set slack_limit $::env(CLASS_SLACK)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit \
    {*}$corner_option]
set rows {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [classify $start $end]
    dict lappend rows $class [list $slack $start $end]
}

set out [open $::env(CLASS_OUT) w]
puts $out [format "%-26s %6s %8s %9s  %s" class count "WNS ns" "TNS ns" "worst path"]
set total 0
foreach class [concat [dict keys $classes] other] {
    if {![dict exists $rows $class]} {
        puts $out [format "%-26s %6d %8s %9s" $class 0 - -]
        continue
    }
    set list [lsort -real -index 0 [dict get $rows $class]]
    set tns 0.0
    foreach row $list {
        set tns [expr {$tns + min(0.0, [lindex $row 0])}]
    }
    lassign [lindex $list 0] worst start end
    incr total [llength $list]
    puts $out [format "%-26s %6d %8.3f %9.3f  %s -> %s" $class [llength $list] $worst $tns $start $end]
}
puts $out "endpoints below $slack_limit ns of setup slack at $stage: $total"
close $out
puts [exec cat $::env(CLASS_OUT)]
