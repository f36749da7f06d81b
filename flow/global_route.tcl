source [file join [file dirname [info script]] open.tcl]

open_clocked_stage 10_repair_timing

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $flow_dir/reports
# Nets are routed without regard to timing. With the critical tenth of them routed first, the
# speed grade's route kept one met1 track of overflow in the rebuild engine that the rounds never
# worked off. The repair on the routed wires makes up the slack.
global_route -verbose -critical_nets_percentage 0 -congestion_report_file $flow_dir/reports/congestion.rpt
set overflow [write_congestion_map route]
if {$overflow > 0} {
    error "global route leaves $overflow tracks of overflow, see $flow_dir/reports/route_overflow.txt"
}

# TIMING
estimate_parasitics -global_routing
report_stage route

save_stage 11_global_route
