proc fail {message} {
    puts stderr "clock report: $message"
    exit 1
}

# VIEWS
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
}

# UTILIZATION
# Taps, ties and antenna diodes count as standard cells; fill and decap do not.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {__(fill|decap)_} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

set out [open $::env(CLOCK_OUT) w]
puts $out [format "area %.3f %.3f %.3f" $cell_area $core_area $macro_area]

# INSERTION DELAY
# A sink's latency is taken midway between its early and late arrival of the rising edge, so
# that the on-chip variation derates cancel.
proc is_macro {pin} {
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc spread {values} {
    if {![llength $values]} {
        return "- -"
    }
    format "%.4f %.4f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set reached {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    set clocked_macros {}
    set unclocked_macros {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set clocked [expr {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6}]
        set instance [get_full_name [$pin instance]]
        dict set reached [get_full_name $pin] 1
        if {[is_macro $pin]} {
            # The SRAM's unused port has its clock tied off.
            if {!$clocked} {
                dict set unclocked_macros $instance 1
                continue
            }
            dict set clocked_macros $instance 1
            lappend macros [expr {($early + $late) / 2}]
        } elseif {$clocked} {
            lappend registers [expr {($early + $late) / 2}]
        } else {
            fail "[get_full_name $pin] has no arrival of $name"
        }
    }
    # In scan shift each SRAM's clock gate is held closed, so no macro may be clocked there.
    set shift [expr {$::env(SIGNOFF_MODE) eq "shift"}]
    foreach instance [dict keys $clocked_macros] {
        if {$shift} {
            fail "$instance has an arrival of $name in shift, where its clock gate must be closed"
        }
    }
    foreach instance [dict keys $unclocked_macros] {
        if {!$shift && ![dict exists $clocked_macros $instance]} {
            fail "no clock pin of $instance has an arrival of $name"
        }
    }
    if {![llength $registers]} {
        fail "$name reaches no register"
    }
    set all [concat $registers $macros]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts $out [format "clock %s %d %d %.4f %s %s %s" $name [llength $registers] [llength $macros] $mean \
        [spread $all] [spread $registers] [spread $macros]]
}

# CLOCK PIN SLEW
# The slowest edge at any register clock pin, and at any clocked macro pin, of each clock.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst {register 0.0 macro 0.0}
    set worst_pin {register - macro -}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        set slew [get_property $pin slew_max]
        set kind [expr {[is_macro $pin] ? "macro" : "register"}]
        if {![string is double -strict $slew]} {
            if {$kind eq "macro"} continue
            fail "[get_full_name $pin] has no slew"
        }
        if {$slew > [dict get $worst $kind]} {
            dict set worst $kind $slew
            dict set worst_pin $kind [get_full_name $pin]
        }
    }
    puts $out [format "clock_slew %s %.4f %s %.4f %s" $name [dict get $worst register] [dict get $worst_pin register] \
        [dict get $worst macro] [dict get $worst_pin macro]]
}

# SRAM INPUT SLEW
# The slowest edge at a port-0 input of any macro, its clock included and tied pins aside.
set worst 0.0
set worst_pin ""
set count 0
foreach pin [get_pins -quiet {g_lane*.u_macro/*}] {
    if {![regexp {/(clk0|addr0|din0|csb0|web0|wmask0)(\[\d+\])?$} [get_full_name $pin]]} {
        continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne "" && [get_property [$driver instance] ref_name] eq "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "[get_full_name $pin] has no slew"
    }
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
if {!$count} {
    fail "no SRAM input pin found"
}
puts $out [format "macro_input %d %.4f %s" $count $worst $worst_pin]

# A register that no clock reaches is in none of the lists above. Spare flops have their clock
# tied until a change uses one.
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match spare_* [get_full_name $pin]]} continue
    if {![dict exists $reached [get_full_name $pin]] && ![is_macro $pin]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
}
close $out
