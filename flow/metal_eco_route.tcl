source [file join [file dirname [info script]] open.tcl]

# The report procedures of open.tcl write under flow_dir.
set eco_dir $::env(ECO_DIR)
set flow_dir $eco_dir
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
file mkdir $eco_dir/reports $eco_dir/route

proc file_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc record_time {step start} {
    set times [open $::eco_dir/reports/eco_times.txt a]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts $times [format "round %d  %-16s %8.1f s" $::round $step $seconds]
    close $times
    puts [format "eco route: %s took %.1f s" $step $seconds]
}

# A net's special wiring as a sorted list of boxes and vias.
proc special_shapes {net} {
    set boxes {}
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend boxes [concat [$via getName] [$box getViaXY]]
            } else {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $boxes]
}

# READ
# Round 1 routes the stage's edited.def. A later round routes the nets that the repair before it
# changed, in the DEF that the repair wrote.
if {$round == 1} {
    file delete $eco_dir/reports/eco_times.txt $eco_dir/reports/eco_summary.txt {*}[glob -nocomplain $eco_dir/route/*]
    set input $eco_dir/edited.def
    set touched_list $eco_dir/patch/touched_nets.txt
} else {
    set input $eco_dir/route/round_$round.def
    set touched_list $eco_dir/route/round_${round}_nets.txt
}
set start [clock milliseconds]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $input
set block [ord::get_db_block]

set touched {}
set list [open $touched_list]
foreach name [split [read $list] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in $input"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] 1
}
close $list
record_time read $start

# NETS OVER OPEN SPARE PINS
# Spare outputs and diodes may be open in the release, whose wires then cross them on met1 and
# can shut them in. For each such pin on a touched net, the held signal nets with met1 within a
# met1 pitch of its least covered shape are released and routed with the touched nets. Clock
# nets are never released, so the tree keeps its wires.
set start [clock milliseconds]
set met1 [[ord::get_db_tech] findLayer met1]
set margin [$met1 getPitch]
set pin_shapes {}
dict for {name _} $touched {
    if {[regexp {^spare_.*_(low|high)$} $name]} continue
    foreach iterm [[$block findNet $name] getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} continue
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "DIODE"} continue
        foreach geometry [$iterm getGeometries] {
            set rect [lindex $geometry 1]
            lappend pin_shapes [list $iterm [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
                [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
        }
    }
}

# The pin shapes are binned on a 10 um grid, so that each met1 shape meets only those near it.
set bin [dbu 10]
set bins {}
set index 0
foreach pin_shape $pin_shapes {
    lassign $pin_shape iterm x_min y_min x_max y_max
    for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
        for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
            dict lappend bins $x,$y $index
        }
    }
    incr index
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set covering {}
if {[llength $pin_shapes] > 0} {
    foreach net [$block getNets] {
        if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ([$via getBottomLayer] ne $met1 && [$via getTopLayer] ne $met1)} continue
            } elseif {[$shape getTechLayer] ne $met1} {
                continue
            }
            set near {}
            for {set x [expr {[$shape xMin] / $bin}]} {$x <= [$shape xMax] / $bin} {incr x} {
                for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin} {incr y} {
                    if {[dict exists $bins $x,$y]} {
                        lappend near {*}[dict get $bins $x,$y]
                    }
                }
            }
            foreach index [lsort -unique -integer $near] {
                lassign [lindex $pin_shapes $index] iterm x_min y_min x_max y_max
                if {[$shape xMax] > $x_min && [$shape xMin] < $x_max && [$shape yMax] > $y_min && [$shape yMin] < $y_max} {
                    dict set covering $index [$net getName] [$net getSigType]
                }
            }
        }
    }
}

set least {}
set index 0
foreach pin_shape $pin_shapes {
    set iterm [lindex $pin_shape 0]
    set nets [expr {[dict exists $covering $index] ? [dict get $covering $index] : {}}]
    incr index
    if {[llength [lsearch -all -exact -not [dict values $nets] SIGNAL]] > 0} continue
    if {![dict exists $least $iterm] || [dict size $nets] < [llength [dict get $least $iterm]]} {
        dict set least $iterm [dict keys $nets]
    }
}
set released [lsort -unique [concat {*}[dict values $least]]]
foreach name $released {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    dict set touched $name 1
}
set list [open $eco_dir/route/routed_${round}_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts "eco route: [llength $released] held nets released at [dict size $least] open spare pins: $released"
record_time release $start

# HELD NETS AS SPECIAL WIRING
# The router moves regular wires that are in its way, whatever their wire type or dont_touch.
# Every net but the touched ones therefore becomes special, with its routed shapes as special
# wires, which both routers take as fixed shapes of that net.
set start [clock milliseconds]
set held_wiring {}
set held_shapes 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    dict set held_wiring [$net getName] [special_shapes $net]
}
puts "eco route: round $round holds [dict size $held_wiring] nets with $held_shapes shapes and routes [dict size $touched]"
record_time conversion $start

# ROUTE
# The router can cure an antenna with a diode of its own, which adds a cell, but it leaves
# dont_touch nets to the repair with spare diodes.
dict for {name _} $touched {
    [$block findNet $name] setDoNotTouch 1
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The held wires leave the global router little room in places, and detailed routing judges the
# real room, so congestion at this step does not stop the route.
set start [clock milliseconds]
global_route -verbose -critical_nets_percentage 0 -allow_congestion
record_time global_route $start

# A pin of a used spare can be shut in by held wires that passed beside it, which the router
# reports by name in its log only. Then, for each pin of a spare on a touched net that no shape
# leaves open, the held signal nets with met1 within a pitch of its least covered shape are
# released and routed too, and the route is run once more.
set start [clock milliseconds]
if {[catch {detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -bottom_routing_layer met1 \
        -top_routing_layer met4 -verbose 1} message]} {
    if {![string match *DRT-0073* $message]} {
        error $message
    }
    set shut_in {}
    dict for {name _} $touched {
        foreach iterm [[$block findNet $name] getITerms] {
            if {![string match spare_* [[$iterm getInst] getName]]} continue
            set least ""
            foreach geometry [$iterm getGeometries] {
                set rect [lindex $geometry 1]
                set x_min [expr {[$rect xMin] - $margin}]
                set y_min [expr {[$rect yMin] - $margin}]
                set x_max [expr {[$rect xMax] + $margin}]
                set y_max [expr {[$rect yMax] + $margin}]
                set covering {}
                dict for {held boxes} $held_wiring {
                    foreach box $boxes {
                        if {[llength $box] != 5 || [lindex $box 0] ne "met1"} continue
                        lassign $box layer bx_min by_min bx_max by_max
                        if {$bx_max > $x_min && $bx_min < $x_max && $by_max > $y_min && $by_min < $y_max} {
                            lappend covering $held
                            break
                        }
                    }
                }
                if {$least eq "" || [llength $covering] < [llength [lindex $least 0]]} {
                    set least [list $covering]
                }
            }
            set nets [lindex $least 0]
            if {[llength $nets] && [llength [lmap held $nets { expr {[[$block findNet $held] getSigType] eq "SIGNAL" ? $held : [continue]} }]] == [llength $nets]} {
                foreach held $nets {
                    dict set shut_in $held 1
                }
            }
        }
    }
    if {![dict size $shut_in]} {
        error $message
    }
    dict for {name _} $shut_in {
        set net [$block findNet $name]
        foreach special_wire [$net getSWires] {
            odb::dbSWire_destroy $special_wire
        }
        $net clearSpecial
        $net setDoNotTouch 1
        dict unset held_wiring $name
        dict set touched $name 1
        lappend released $name
    }
    puts "eco route: a spare pin had no access point, [dict size $shut_in] held nets beside spare pins released: [dict keys $shut_in]"
    set list [open $eco_dir/route/routed_${round}_nets.txt w]
    puts $list [join [lsort [dict keys $touched]] \n]
    close $list
    global_route -verbose -critical_nets_percentage 0 -allow_congestion
    detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1
}
record_time detailed_route $start

set report [open $eco_dir/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
    error "the route leaves $violations rule violations, see $eco_dir/reports/eco_route_drc.rpt"
}

# HELD WIRING UNCHANGED
# The held nets' special wiring is compared with what it was before routing and then removed,
# since write_def can't write a patch that is odd in both directions as special wiring. The
# touched nets are then the only nets with wiring in the DEF's NETS section.
set start [clock milliseconds]
set changed {}
dict for {name boxes} $held_wiring {
    set net [$block findNet $name]
    if {[special_shapes $net] ne $boxes} {
        lappend changed $name
    }
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
}
if {[llength $changed] > 0} {
    error "the router changed the wiring of [llength $changed] held nets: [lrange $changed 0 9]"
}
write_def $eco_dir/route/routed_$round.def
record_time write $start
