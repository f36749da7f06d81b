source [file join [file dirname [info script]] open.tcl]

# The placed design must be complete before anything is judged on it: every endpoint timed,
# every constraint matching its objects, macros legal, every supply pin on a supply net.
set problems {}

read_views
read_db $flow_dir/8_detail_place.odb
set_dont_use $dont_use

proc tied_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[get_property [get_cells -of_objects $driver] ref_name] eq "sky130_fd_sc_hd__conb_1"} {
            return 1
        }
    }
    return 0
}

# An endpoint that only a set_max_delay bounds (a raw reset into a synchronizer in test mode) has
# no clocked check, yet its path is timed.
proc bounded_pin {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        return 0
    }
    with_output_to_variable report { report_checks -to $object -path_delay max -format end }
    return [regexp {slack|MET|VIOLATED} $report]
}

# In shift the SRAMs' clock gates are closed, so a macro's pins and a register that only a macro
# feeds have nothing to be timed against. The macro's clock pin must then carry no clock.
proc gated_macro_path {name} {
    global mode sram_master
    set pin [get_pins -quiet $name]
    if {$mode ne "shift" || $pin eq ""} {
        return 0
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $sram_master} {
        set macros [list $cell]
    } else {
        set macros {}
        foreach start [fanin_startpoints $pin] {
            set start_cell [get_cells -of_objects $start]
            if {[get_property $start_cell ref_name] ne $sram_master} {
                return 0
            }
            lappend macros $start_cell
        }
    }
    if {![llength $macros]} {
        return 0
    }
    foreach macro $macros {
        if {[llength [get_property [get_pins [get_full_name $macro]/clk0] clocks]]} {
            return 0
        }
    }
    return 1
}

# CONSTRAINTS
set mode $::env(CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
set sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
with_output_to_variable sdc_output { read_sdc $sdc }
foreach line [split $sdc_output "\n"] {
    if {[regexp -nocase {not found|matches nothing|warning|error} $line]} {
        lappend problems "$mode: constraint: $line"
    }
}
with_output_to_variable setup_output {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
# A clock pin that a tie cell holds (the SRAMs' unused port 1) has nothing to time.
set section ""
foreach line [split $setup_output "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
        set header $line
        continue
    }
    if {[string match "unclocked*" $section] && [tied_pin [string trim $line]]} continue
    if {[string match "unconstrained*" $section] && [bounded_pin [string trim $line]]} continue
    if {[regexp {^(unconstrained|unclocked)} $section] && [gated_macro_path [string trim $line]]} continue
    lappend problems "$mode: timing setup: $section: [string trim $line]"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend problems "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] lies outside the core"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macro [$inst getName] overlaps $other"
        }
    }
    lappend macro_boxes [$inst getName] $box
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend problems "[expr {$unconnected - 10}] more supply pins on no supply net"
}

if {[llength $problems] > 0} {
    puts [join $problems "\n"]
    error "placed design check: [llength $problems] problems"
}
puts "placed design check, mode $mode: every endpoint constrained, every constraint matched, macros legal, supplies connected"
