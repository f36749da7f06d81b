source [file join [file dirname [info script]] open.tcl]

read_views
read_verilog $::env(SYNTH_DIR)/synth.v
link_design $top_module
read_timing

set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# Flops are counted at their scan twins' size, which they take after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [um [$found getWidth]]
        set row_height [um [$found getHeight]]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps are placed on a checkerboard, one a row every two tap distances.
set tap [$db findMaster $tap_master]
set tap_share [expr {[um [$tap getWidth]] / (2.0 * $tap_distance)}]

# CORE
# The die keeps the aspect ratio, since the die is the rectangle that the neighbours see. The core
# holds the cells at the target utilization once placed, unless the macro row needs more width, and
# then the row sets it. The height is rounded down to whole rows, so the die is never less than 4:1.
set sram [$db findMaster $sram_master]
set macro_width [um [$sram getHeight]]
set macro_height [um [$sram getWidth]]
set free_area [expr {$cell_area * $placement_growth / ($utilization - $tap_share)}]
set area_height [expr {sqrt(($free_area + $macro_area) / $aspect_ratio)}]
set row_width [expr {8 * $macro_width + 4 * $channel_width + 2 * $back_gap + $centre_min}]
set core_sites [expr {int(ceil(max($row_width, $aspect_ratio * $area_height) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set core_rows [expr {int(floor(($die_width / $aspect_ratio - 2 * $core_margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set expected [expr {$cell_area * $placement_growth / ($core_width * $core_height - $macro_area) + $tap_share}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um set by the %s, die %.2f x %.2f um (%.3f:1), utilization about %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$area_height * $aspect_ratio >= $row_width ? "cell area" : "macro row"}] \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {100 * $expected}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# MACRO ROW
# Turned so that the long side runs north to south. R90 faces the port-0 pins east and MXR90
# faces them west, so each lane's banks face each other across its channel. The port-0 corner
# pins end up at the south end, towards the strip.
set macros [find_macros]
set centre_width [expr {$core_width - 8 * $macro_width - 4 * $channel_width - 2 * $back_gap}]
if {$centre_width < $centre_min} {
    error [format "centre column of %.1f um is below %.1f um: the core is too narrow for the macro row" $centre_width $centre_min]
}
puts [format "floorplan: centre column %.2f um" $centre_width]

# The macro row's south edge sits on a row boundary, which is also on the met3 track grid, so
# that the turned met4 pins line up with tracks.
set row_top [expr {$core_margin_y + $core_height - $north_gap}]
set macro_y [expr {$core_margin_y + floor(($row_top - $macro_height - $core_margin_y) / $row_height) * $row_height}]

set x $core_margin_x
set lane_x {}
foreach lane {0 1 2 3} {
    dict set lane_x $lane $x
    place_macro -macro_name [[dict get $macros $lane slot] getName] \
        -location [list $x $macro_y] -orientation R90 -exact
    set x [expr {$x + $macro_width + $channel_width}]
    place_macro -macro_name [[dict get $macros $lane frequency] getName] \
        -location [list $x $macro_y] -orientation MXR90 -exact
    set x [expr {$x + $macro_width}]
    set x [expr {$x + ($lane == 1 ? $centre_width : $back_gap)}]
}
foreach lane {0 1 2 3} {
    foreach bank {slot frequency} {
        [dict get $macros $lane $bank] setPlacementStatus FIRM
    }
}

# ROWS
# Rows are cut around the macros. Pieces too short for a tap, as in the back-to-back gaps, go.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance

# KEEP-OUTS
proc add_blockage {x1 y1 x2 y2} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

set core_x2 [expr {$core_margin_x + $core_width}]
set macro_top [expr {$macro_y + $macro_height}]
foreach lane {0 1 2 3} {
    foreach bank {slot frequency} {
        set box [[dict get $macros $lane $bank] getBBox]
        add_blockage [expr {max($core_margin_x, [um [$box xMin]] - $macro_halo)}] [expr {[um [$box yMin]] - $macro_halo}] \
            [expr {min($core_x2, [um [$box xMax]] + $macro_halo)}] [expr {[um [$box yMax]] + $macro_halo}]
    }
}

# The back-to-back banks of lanes 0 and 1, and of lanes 2 and 3, leave room for the port-1 tie
# wires only.
foreach lane {0 2} {
    set west [[dict get $macros $lane frequency] getBBox]
    set east [[dict get $macros [expr {$lane + 1}] slot] getBBox]
    add_blockage [um [$west xMax]] $macro_y [um [$east xMin]] $macro_top
}

# PINS
set centre_x [expr {[dict get $lane_x 2] - $centre_width / 2}]
set middle_x [expr {$die_width / 2}]
set strip_y [expr {$core_margin_y + $west_pin_offset}]

proc edge_region {edge centre span} {
    format "%s:%.2f-%.2f" $edge [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]
}

proc port_names {args} {
    lmap port [get_ports $args] { get_full_name $port }
}

set_io_pin_constraint -pin_names {core_clk core_rst_n} -region [edge_region top $centre_x $clock_pin_span]
set_io_pin_constraint -region [edge_region top $centre_x $north_pin_span] \
    -pin_names [port_names parser_clk parser_rst_n s_axis_*]
set_io_pin_constraint -region [edge_region bottom $middle_x $south_pin_span] \
    -pin_names [port_names m_axis_*]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $strip_y [expr {$strip_y + $west_pin_span}]] \
    -pin_names [port_names scan_en test_mode scan_in* scan_out*]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 1_floorplan
