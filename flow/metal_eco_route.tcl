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
    file delete $eco_dir/reports/eco_times.txt $eco_dir/reports/eco_summary.txt $eco_dir/reports/eco_held_nets.txt \
        {*}[glob -nocomplain $eco_dir/route/*]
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

# PIN ACCESS AMONG HELD WIRES
# The release keeps met1 off open spare outputs and met2 off spare inputs on their tie nets, so a
# held net is routed again only where its wire lies over a pin of a touched net or over the via
# that would land on it. Access is judged on the pin's li1 shapes: an mcon whose met1 pad keeps
# spacing to every held wire, and from it a via1 whose met2 pad does the same or a met1 stub of one
# pitch to either side. Clock and supply nets are never released, so the tree keeps its wires.
set start [clock milliseconds]
set tech [ord::get_db_tech]
set met1 [$tech findLayer met1]
set met2 [$tech findLayer met2]
set met1_spacing [$met1 getSpacing]
set met2_spacing [$met2 getSpacing]
set met1_pitch [$met1 getPitch]
set met1_half_width [expr {[$met1 getWidth] / 2}]
set step [dbu 0.02]

# Half sizes of the first via of the kit between two layers, on one of its layers
proc via_half {bottom top layer} {
    foreach via [[ord::get_db_tech] getVias] {
        if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer} {
                return [list [expr {([$box xMax] - [$box xMin]) / 2}] [expr {([$box yMax] - [$box yMin]) / 2}]]
            }
        }
    }
    error "the technology has no via from $bottom to $top"
}
lassign [via_half li1 met1 mcon] cut_x cut_y
lassign [via_half li1 met1 met1] pad1_x pad1_y
lassign [via_half met1 met2 met2] pad2_x pad2_y
set reach [expr {$met1_pitch + $pad1_x + 2 * max($met1_spacing, $met2_spacing) + max($pad2_x, $pad2_y)}]

# Pins of the touched nets, binned on a 10 um grid, with their li1 shapes
set bin [dbu 10]
set bins {}
set pins {}
dict for {name _} $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set rects {}
        foreach geometry [$iterm getGeometries] {
            if {[[lindex $geometry 0] getName] ne "li1"} continue
            set rect [lindex $geometry 1]
            lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        if {![llength $rects]} continue
        set box [[$iterm getInst] getBBox]
        set pin_name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        dict set pins $pin_name [dict create iterm $iterm rects $rects]
        for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
            for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
                dict lappend bins $x,$y $pin_name
            }
        }
    }
}

# Held met1 and met2 near those pins, vias by their pads
set via_pads {}
proc via_pads {via} {
    if {![dict exists $::via_pads [$via getName]]} {
        set pads {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {met1 met2}} {
                lappend pads [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set ::via_pads [$via getName] $pads
    }
    dict get $::via_pads [$via getName]
}
set near_shapes {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] via_x via_y
            set boxes [lmap pad [via_pads $via] {
                lassign $pad layer x_min y_min x_max y_max
                list $layer [expr {$via_x + $x_min}] [expr {$via_y + $y_min}] [expr {$via_x + $x_max}] [expr {$via_y + $y_max}]
            }]
        } elseif {[[$shape getTechLayer] getName] in {met1 met2}} {
            set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        } else {
            continue
        }
        foreach box $boxes {
            lassign $box layer x_min y_min x_max y_max
            set hits {}
            for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
                for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
                    if {[dict exists $bins $x,$y]} {
                        lappend hits {*}[dict get $bins $x,$y]
                    }
                }
            }
            foreach pin_name [lsort -unique $hits] {
                dict lappend near_shapes $pin_name [list [$net getName] {*}$box]
            }
        }
    }
}

# Pins of other nets in and beside the cells on met1, which nothing can move
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set hits {}
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            if {[dict exists $bins $x,$y]} {
                lappend hits {*}[dict get $bins $x,$y]
            }
        }
    }
    if {![llength $hits]} continue
    foreach iterm [$inst getITerms] {
        set fixed {}
        foreach geometry [$iterm getGeometries] {
            if {[[lindex $geometry 0] getName] ne "met1"} continue
            set rect [lindex $geometry 1]
            lappend fixed [list fixed met1 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        if {![llength $fixed]} continue
        foreach pin_name [lsort -unique $hits] {
            if {[[dict get $pins $pin_name iterm] getNet] ne [$iterm getNet]} {
                dict lappend near_shapes $pin_name {*}$fixed
            }
        }
    }
}

# The held nets with a shape on a layer that overlaps a box
proc covering {near layer x_min y_min x_max y_max} {
    set nets {}
    foreach box $near {
        lassign $box net box_layer box_x_min box_y_min box_x_max box_y_max
        if {$box_layer eq $layer && $box_x_max > $x_min && $box_x_min < $x_max && $box_y_max > $y_min && $box_y_min < $y_max} {
            lappend nets $net
        }
    }
    lsort -unique $nets
}

# The fewest held nets whose wires leave no access point on a pin, or nothing where it has one
proc pin_blockers {pin_name} {
    global cut_x cut_y pad1_x pad1_y pad2_x pad2_y met1_spacing met2_spacing met1_pitch met1_half_width step
    set near [expr {[dict exists $::near_shapes $pin_name] ? [dict get $::near_shapes $pin_name] : {}}]
    set fewest ""
    foreach rect [dict get $::pins $pin_name rects] {
        lassign $rect x_min y_min x_max y_max
        for {set x [expr {$x_min + $cut_x}]} {$x <= $x_max - $cut_x} {incr x $step} {
            for {set y [expr {$y_min + $cut_y}]} {$y <= $y_max - $cut_y} {incr y $step} {
                set grow_x [expr {$pad1_x + $met1_spacing}]
                set grow_y [expr {$pad1_y + $met1_spacing}]
                set pad [covering $near met1 [expr {$x - $grow_x}] [expr {$y - $grow_y}] [expr {$x + $grow_x}] [expr {$y + $grow_y}]]
                set grow_x [expr {$pad2_x + $met2_spacing}]
                set grow_y [expr {$pad2_y + $met2_spacing}]
                set landing [covering $near met2 [expr {$x - $grow_x}] [expr {$y - $grow_y}] [expr {$x + $grow_x}] [expr {$y + $grow_y}]]
                set stub_y [expr {$met1_half_width + $met1_spacing}]
                set stub_x [expr {$met1_pitch + $met1_spacing}]
                set left [covering $near met1 [expr {$x - $stub_x}] [expr {$y - $stub_y}] $x [expr {$y + $stub_y}]]
                set right [covering $near met1 $x [expr {$y - $stub_y}] [expr {$x + $stub_x}] [expr {$y + $stub_y}]]
                if {"fixed" in $pad} continue
                set exits [lmap way [list $landing $left $right] { expr {"fixed" in $way ? [continue] : $way} }]
                if {![llength $exits]} continue
                set exit [lindex [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $exits] 0]
                set blockers [lsort -unique [concat $pad $exit]]
                if {![llength $blockers]} {
                    return {}
                }
                if {$fewest eq "" || [llength $blockers] < [llength $fewest]} {
                    set fewest $blockers
                }
            }
        }
    }
    return $fewest
}

# Held nets over a pin or its via landing, whatever else is open
proc pin_covering {pin_name} {
    global pad1_x pad1_y pad2_x pad2_y met1_spacing met2_spacing
    set near [expr {[dict exists $::near_shapes $pin_name] ? [dict get $::near_shapes $pin_name] : {}}]
    set nets {}
    foreach rect [dict get $::pins $pin_name rects] {
        lassign $rect x_min y_min x_max y_max
        lappend nets {*}[covering $near met1 [expr {$x_min - $met1_spacing}] [expr {$y_min - $met1_spacing}] \
            [expr {$x_max + $met1_spacing}] [expr {$y_max + $met1_spacing}]]
        lappend nets {*}[covering $near met2 [expr {$x_min - $met2_spacing}] [expr {$y_min - $met2_spacing}] \
            [expr {$x_max + $met2_spacing}] [expr {$y_max + $met2_spacing}]]
    }
    lsort -unique $nets
}

proc signal_nets {names} {
    lmap name $names { expr {$name ne "fixed" && [[$::block findNet $name] getSigType] eq "SIGNAL" ? $name : [continue]} }
}

set released {}
dict for {pin_name pin} $pins {
    set iterm [dict get $pin iterm]
    if {![string match spare_* [[$iterm getInst] getName]] || [regexp {^spare_.*_(low|high)$} [[$iterm getNet] getName]]} continue
    set blockers [pin_blockers $pin_name]
    if {[llength $blockers] && [llength [signal_nets $blockers]] == [llength $blockers]} {
        foreach name $blockers {
            dict set released $name "over $pin_name"
        }
    }
}
dict for {name pin_name} $released {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    dict set touched $name 1
}
set list [open $eco_dir/route/routed_${round}_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts "eco route: [dict size $released] held nets released over spare pins: [dict keys $released]"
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

# The router names a pin that it finds no access to in its log, not in the error it raises, so
# its output is kept while it runs. The held signal nets over that pin or its via landing are then
# released and routed too, and the route is run once more. A log that names no pin stands for
# every spare pin of the touched nets.
set start [clock milliseconds]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met4 -verbose 1} message]
set router_log [utl::teeStringEnd]
if {$failed} {
    if {![string match *DRT-0073* $message]} {
        error $message
    }
    set named [lsort -unique [lmap {_ pin_name} [regexp -all -inline {No access point for (\S+)} $router_log] {
        string map {\\ ""} $pin_name
    }]]
    if {![llength $named]} {
        dict for {pin_name pin} $pins {
            set iterm [dict get $pin iterm]
            if {[string match spare_* $pin_name] && ![regexp {^spare_.*_(low|high)$} [[$iterm getNet] getName]]} {
                lappend named $pin_name
            }
        }
    }
    set shut_in {}
    foreach pin_name $named {
        if {![dict exists $pins $pin_name]} continue
        foreach name [signal_nets [pin_covering $pin_name]] {
            if {![dict exists $touched $name]} {
                dict set shut_in $name $pin_name
            }
        }
    }
    if {![dict size $shut_in]} {
        error $message
    }
    dict for {name pin_name} $shut_in {
        set net [$block findNet $name]
        foreach special_wire [$net getSWires] {
            odb::dbSWire_destroy $special_wire
        }
        $net clearSpecial
        $net setDoNotTouch 1
        dict unset held_wiring $name
        dict set touched $name 1
        dict set released $name "over $pin_name"
    }
    puts "eco route: no access point at [join $named {, }], [dict size $shut_in] held nets over them released: [dict keys $shut_in]"
    set list [open $eco_dir/route/routed_${round}_nets.txt w]
    puts $list [join [lsort [dict keys $touched]] \n]
    close $list
    global_route -verbose -critical_nets_percentage 0 -allow_congestion
    detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1
}
record_time detailed_route $start

# VIOLATIONS AMONG THE TOUCHED NETS
# A tap group's tie net, routed again when a repair takes one of its spares, can leave the router
# no room among the held wires in a crowded row, where it ends with a short between two touched
# nets. The held signal nets with a wire near a violation, on its layer or the next, are then
# released and the route is run again: first those within spacing of it, then within 1 and 2 um.
set start [clock milliseconds]
set reaches [list $met1_spacing [dbu 1.0] [dbu 2.0]]
while {1} {
    set violations {}
    foreach {_ x_min y_min x_max y_max layer} [regexp -all -inline \
            {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
            [file_text $eco_dir/reports/eco_route_drc.rpt]] {
        lappend violations [list $layer [dbu $x_min] [dbu $y_min] [dbu $x_max] [dbu $y_max]]
    }
    if {![llength $violations]} break
    set beside {}
    while {![dict size $beside] && [llength $reaches]} {
        set reaches [lassign $reaches grow]
        dict for {name boxes} $held_wiring {
            if {[[$block findNet $name] getSigType] ne "SIGNAL"} continue
            foreach box $boxes {
                if {[llength $box] != 5} continue
                lassign $box layer box_x_min box_y_min box_x_max box_y_max
                foreach violation $violations {
                    lassign $violation violation_layer x_min y_min x_max y_max
                    if {abs([[$tech findLayer $layer] getRoutingLevel] - [[$tech findLayer $violation_layer] getRoutingLevel]) <= 1 &&
                            $box_x_max > $x_min - $grow && $box_x_min < $x_max + $grow &&
                            $box_y_max > $y_min - $grow && $box_y_min < $y_max + $grow} {
                        dict set beside $name [format "beside a violation at (%.2f, %.2f)" [um $x_min] [um $y_min]]
                    }
                }
                if {[dict exists $beside $name]} break
            }
        }
    }
    if {![dict size $beside]} break
    dict for {name place} $beside {
        set net [$block findNet $name]
        foreach special_wire [$net getSWires] {
            odb::dbSWire_destroy $special_wire
        }
        $net clearSpecial
        $net setDoNotTouch 1
        dict unset held_wiring $name
        dict set touched $name 1
        dict set released $name $place
    }
    puts "eco route: [llength $violations] violations left, [dict size $beside] held nets within [format %.2f [um $grow]] um\
        released: [dict keys $beside]"
    set list [open $eco_dir/route/routed_${round}_nets.txt w]
    puts $list [join [lsort [dict keys $touched]] \n]
    close $list
    global_route -verbose -critical_nets_percentage 0 -allow_congestion
    detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1
}
if {[llength $violations] > 0} {
    error "the route leaves [llength $violations] rule violations, see $eco_dir/reports/eco_route_drc.rpt"
}
record_time violations $start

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

# HELD NETS ROUTED AGAIN
set list [open $eco_dir/route/released_${round}_nets.txt w]
set held_list [open $eco_dir/reports/eco_held_nets.txt a]
dict for {name pin_name} $released {
    puts $list $name
    puts $held_list [format "round %d  %-40s %s" $round $name $pin_name]
}
close $held_list
close $list
set summary [open $eco_dir/reports/eco_summary.txt a]
puts $summary "round $round: [dict size $released] held nets routed again[expr {[dict size $released] ? ": [lsort [dict keys $released]]" : ""}]"
close $summary
