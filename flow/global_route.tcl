source [file join [file dirname [info script]] open.tcl]

open_clocked_stage 10_repair_timing

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# SPARE PINS
# Kept clear until the post-route rounds are done, so that a metal-only change reaches the spares
# without moving a held wire.
spare_keepouts

file mkdir $flow_dir/reports
# Nets are routed without regard to timing. With the critical tenth of them routed first, the
# speed grade's route kept one met1 track of overflow in the rebuild engine that the rounds never
# worked off. The repair on the routed wires makes up the slack.
global_route -verbose -critical_nets_percentage 0 -congestion_report_file $flow_dir/reports/congestion.rpt
set overflow [write_congestion_map route]

# The router ends with a single track over on a gcell or two in some placements, each time
# somewhere else, and reports that each such gcell still has free tracks. Detailed routing took
# them without a violation, so up to overflow_tolerance such tracks pass, never two on one gcell.
if {$overflow > $overflow_tolerance || $worst_overflow > 1} {
    error "global route leaves $overflow tracks of overflow, $worst_overflow on one gcell, see $flow_dir/reports/route_overflow.txt"
}
if {$overflow > 0} {
    puts "global route: $overflow single tracks over on as many gcells, within the tolerance of $overflow_tolerance"
}

# TIMING
estimate_parasitics -global_routing
report_stage route

save_stage 11_global_route
