source [file join [file dirname [info script]] open.tcl]

open_clocked_stage 13_detail_route

clear_keepouts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
file mkdir $flow_dir/reports

extract_corners
report_stage routed

# REPAIR ON EXTRACTED WIRES
# The buffers of a round and their routed wires can break a slew limit that the round's estimate
# met, where the router takes them round a crowded area, so the next round mends them on the
# extracted wires. Rounds go on until every slew and load keeps eco_limit_margin in hand, which
# the fill's extraction took on pins left just under a limit, up to eco_rounds. Timing repair
# adds buffers, so the limits are repaired once more after it.

# Sign-off's antenna check read a net at exactly a ratio limit as over it where the router's check
# passed it, so each round also puts diodes on routed nets within this margin of a limit.
set eco_antenna_margin 10                ;# percent below the allowed ratios

set round 0
set tight 1
while {$tight && $round < $eco_rounds} {
    incr round
    spare_keepouts
    global_route -start_incremental
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_antenna_diodes $diode_cell $eco_antenna_margin
    detailed_placement
    global_route -end_incremental

    detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    check_placement -verbose
    check_routing eco

    clear_keepouts
    extract_corners
    report_stage eco_$round
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_${round}_limits.txt
    set violations [regexp -all {VIOLATED} [exec cat $flow_dir/reports/eco_${round}_limits.txt]]
    set slew_room [sta::max_slew_check_slack_limit]
    set load_room [sta::max_capacitance_check_slack_limit]
    set tight [expr {min($slew_room, $load_room) < $eco_limit_margin / 100.0 || [sta::max_fanout_check_slack_limit] < 0}]
    puts [format "eco round %d: %d pins over a limit, least room %.1f%% of a slew limit and %.1f%% of a load limit" \
        $round $violations [expr {100 * $slew_room}] [expr {100 * $load_room}]]
}
file copy -force $flow_dir/reports/eco_${round}_slack.txt $flow_dir/reports/eco_slack.txt

save_stage 14_eco
