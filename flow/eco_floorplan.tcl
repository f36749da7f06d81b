source [file join [file dirname [info script]] open.tcl]

read_views
read_verilog $::env(SYNTH_DIR)/synth.v
link_design $top_module
read_timing

# FROZEN FLOORPLAN
# The revision takes the base's die, rows, tracks, pins, macro placement and keep-outs unchanged.
read_def -floorplan_initialize $::env(BASE_FLOORPLAN)

set block [ord::get_db_block]
set macros [find_macros]
foreach lane {0 1 2 3} {
    foreach bank {slot frequency} {
        set macro [dict get $macros $lane $bank]
        if {![$macro isPlaced]} {
            error "[$macro getName] is not placed by the base's floorplan"
        }
        $macro setPlacementStatus FIRM
    }
}
set unplaced 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
            incr unplaced
        }
    }
}
if {$unplaced > 0} {
    error "$unplaced pins are not placed by the base's floorplan"
}
set die [$block getDieArea]
puts [format "floorplan: die %.2f x %.2f um, %d rows, %d keep-outs, %d pins from the base" \
    [um [$die xMax]] [um [$die yMax]] [llength [$block getRows]] [llength [$block getBlockages]] [llength [$block getBTerms]]]

save_stage 1_floorplan
