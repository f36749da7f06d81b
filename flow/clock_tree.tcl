source [file join [file dirname [info script]] open.tcl]

open_stage 8_detail_place
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# SRAM CLOCK GATES
# Each macro's clock comes from a clock gate of its own. The gates are taken off core_clk while the
# tree is built, so that the builder does not give the macros a branch of their own. They are hung
# on the register tree afterwards.
set macros [find_macros]
set sram_gates {}
foreach lane {0 1 2 3} {
    foreach bank {slot frequency} {
        set clock_net [[[dict get $macros $lane $bank] findITerm clk0] getNet]
        set gate [[$clock_net getFirstOutput] getInst]
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
            error "lane $lane $bank bank: clk0 is driven by [[$gate getMaster] getName], not a clock gate"
        }
        [$gate findITerm CLK] disconnect
        dict set sram_gates $lane $bank $gate
    }
}

# TREES
build_clock_trees $clock_root_cell $clock_cells $clock_max_skew

# ROOT BUFFERS
# The builder puts a root buffer at the middle of its sinks, which for parser_clk lies some 200 um
# down the centre column. Each root buffer goes to the top row under its clock pin, so that it,
# not the port's driver, drives the trunk.
set core [$block getCoreArea]
foreach clock {core_clk parser_clk} {
    set pin [$block findBTerm $clock]
    set loads [[$pin getNet] getITerms]
    if {[llength $loads] != 1} {
        error "$clock drives [llength $loads] pins after the tree, expected its root buffer alone"
    }
    set root [[lindex $loads 0] getInst]
    set width [[$root getMaster] getWidth]
    set height [[$root getMaster] getHeight]
    $root setLocation [expr {[[$pin getBBox] xCenter] - $width / 2}] [expr {[$core yMax] - $height}]
    puts "clock: $clock root [$root getName] placed under its pin"
}

# A register's leaf net, when only clock buffers lie between it and the clock port, or nothing for
# a register behind a clock gate.
proc free_leaf {register} {
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    set leaf [$clock_pin getNet]
    set net $leaf
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $leaf
}

# Registers that take a macro's read data.
proc data_registers {macro} {
    set registers {}
    set outputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == output"]
    foreach pin [fanout_endpoints $outputs] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend registers $inst
        }
    }
    return [lsort -unique $registers]
}

# HANG THE SRAMS
# Read data leave a macro after the falling edge, so each half-cycle read path loses whatever the
# macro's clock lags its capture registers. Each lane's banks get a clock buffer of their own, hung
# on the branch of the free leaf that clocks most of the frequency bank's data registers. The
# buffer starts beside that leaf buffer, as its sibling, and moves one level up the branch at a
# time while the long wire to the macros leaves them later than the leaf's registers. It stands
# beside the branch's own buffer at each level, so that the tree's nets keep their load. The slot
# bank reads into gated registers only, and shares the buffer, which leaves no skew on the
# slot-to-frequency path.
# The lag is judged on global routes, because the placement estimate of the long unbuffered wire
# to the macros came out three to four times the extracted delay.

# Midway between early and late arrival of the rising edge at a pin.
proc arrival {pin} {
    with_output_to_variable text { report_arrival $pin }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# The nets from a leaf buffer up to the clock port, each with the buffer it feeds on the way.
proc branch {leaf_buffer} {
    set levels {}
    set inst $leaf_buffer
    while 1 {
        set net [[$inst findITerm A] getNet]
        lappend levels [list $net $inst]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $levels
        }
        set inst [$driver getInst]
    }
}

detailed_placement
global_route -allow_congestion
foreach lane {0 1 2 3} {
    set frequency [dict get $macros $lane frequency]
    set votes {}
    foreach register [data_registers $frequency] {
        set leaf [free_leaf $register]
        if {$leaf ne ""} {
            dict incr votes [$leaf getName]
        }
    }
    if {![dict size $votes]} {
        error "lane $lane: no register of the frequency bank's read data is on a free leaf"
    }
    set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set sinks [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"]

    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_cell] "sram_clock_buffer_$lane"]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_$lane"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net

    # A second buffer midway between the two clock pins drives both banks' gates, so that the long
    # wire from the tree ends in a short one and the macros see an edge within the slew limit.
    set repeater [odb::dbInst_create $block [$db findMaster $sram_clock_cell] "sram_clock_repeater_$lane"]
    set pins_x 0
    set pins_y 0
    foreach bank {slot frequency} {
        set pin_box [[[dict get $macros $lane $bank] findITerm clk0] getBBox]
        incr pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 4}]
        incr pins_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 4}]
    }
    $repeater setLocation $pins_x $pins_y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set macro_net [odb::dbNet_create $block "sram_clock_pins_$lane"]
    $macro_net setSigType CLOCK
    [$repeater findITerm X] connect $macro_net
    # Each gate stands just outside its macro's edge at the clock pin, so that the wire that it
    # drives stays short. Without fences the placer left the revision's gates up to 400 um away.
    foreach bank {slot frequency} {
        set gate [dict get $sram_gates $lane $bank]
        [$gate findITerm CLK] connect $macro_net
        set macro_box [[dict get $macros $lane $bank] getBBox]
        set pin_box [[[dict get $macros $lane $bank] findITerm clk0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set gap [dbu [expr {$macro_halo + 1.0}]]
        set edges [list \
            [expr {$pin_x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - $gap - [[$gate getMaster] getWidth]}] $pin_y] \
            [expr {[$macro_box xMax] - $pin_x}] [list [expr {[$macro_box xMax] + $gap}] $pin_y] \
            [expr {$pin_y - [$macro_box yMin]}] [list $pin_x [expr {[$macro_box yMin] - $gap - [[$gate getMaster] getHeight]}]] \
            [expr {[$macro_box yMax] - $pin_y}] [list $pin_x [expr {[$macro_box yMax] + $gap}]]]
        set nearest [lindex [lsort -stride 2 -index 0 -integer $edges] 1]
        $gate setLocation {*}$nearest
        $gate setPlacementStatus PLACED
    }
    set pin [get_pins "[$frequency getName]/clk0"]
    set spans {}
    set head_net $net
    foreach level [branch $leaf_buffer] {
        lassign $level tree_net beside
        global_route -start_incremental
        [$buffer findITerm A] connect $tree_net
        $buffer setLocation {*}[$beside getLocation]

        # The wire from the tree to an outer lane's banks can run over a millimetre, and at ss
        # more than about sram_clock_span of it breaks the slew limit, so repeaters stand evenly
        # along it. A new one joins the chain behind the buffer.
        lassign [$buffer getLocation] x1 y1
        lassign [$repeater getLocation] x2 y2
        set length [um [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
        while {[llength $spans] < int(ceil($length / $sram_clock_span)) - 1} {
            set span [odb::dbInst_create $block [$db findMaster $sram_clock_cell] "sram_clock_span_${lane}_[llength $spans]"]
            set span_net [odb::dbNet_create $block "sram_clock_${lane}_[llength $spans]"]
            $span_net setSigType CLOCK
            [$buffer findITerm X] disconnect
            [$buffer findITerm X] connect $span_net
            [$span findITerm A] connect $span_net
            [$span findITerm X] connect $head_net
            $span setPlacementStatus PLACED
            set spans [linsert $spans 0 $span]
            set head_net $span_net
        }
        set index 0
        foreach span $spans {
            incr index
            set fraction [expr {double($index) / ([llength $spans] + 1)}]
            $span setLocation [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}]
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        set target [expr {[tcl::mathop::+ {*}[lmap sink $sinks { arrival $sink }]] / [llength $sinks]}]
        set lag [expr {[arrival $pin] - $target}]
        puts [format "clock: lane %d banks on %s through %d repeaters, %.3f ns after the leaf %s, slew %.3f ns" $lane \
            [$tree_net getName] [llength $spans] $lag [$leaf getName] [get_property $pin slew_max]]
        if {$lag < $sram_clock_lag} break
    }
}

global_connect

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
file mkdir $flow_dir/reports
report_clock_skew > $flow_dir/reports/clock_skew.txt
report_clock_skew -hold >> $flow_dir/reports/clock_skew.txt

save_stage 9_clock_tree
