source [file join [file dirname [info script]] open.tcl]

# The report procedures of open.tcl write under flow_dir.
set eco_dir $::env(ECO_DIR)
set flow_dir $eco_dir
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
file mkdir $eco_dir/reports $eco_dir/route

proc record_time {step start} {
    set times [open $::eco_dir/reports/eco_times.txt a]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts $times [format "round %d  %-16s %8.1f s" $::round $step $seconds]
    close $times
    puts [format "eco check: %s took %.1f s" $step $seconds]
}

proc record {line} {
    set summary [open $::eco_dir/reports/eco_summary.txt a]
    puts $summary "round $::round: $line"
    close $summary
    puts "eco check: $line"
}

proc file_text {path} {
    set handle [open $path]
    fconfigure $handle -translation binary
    set text [read $handle]
    close $handle
    return $text
}

proc net_names {path} {
    set names {}
    foreach line [split [file_text $path] \n] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    return $names
}

# The centre of the cell of an instance pin, or of a port's pin.
proc location {term} {
    if {[$term getTypeName] eq "dbBTerm"} {
        set box [$term getBBox]
    } else {
        set box [[$term getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is free while its output drives nothing, and a diode while it is open or on its
# cluster's low tie net.
proc free_spare {inst function} {
    if {![regexp {^spare_([a-z0-9]+)_([0-9]+)_} [$inst getName] -> region cluster]} {
        return 0
    }
    if {$function eq "diode"} {
        set net [[$inst findITerm DIODE] getNet]
        return [expr {$net eq "NULL" || [$net getName] eq "spare_${region}_${cluster}_low"}]
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}

# The nearest free spare of a function to a pin, by Manhattan distance and within a reach in um,
# taken from the pool. Returns the spare and its distance in um, or nothing.
proc take_spare {function term {reach ""}} {
    lassign [location $term] x y
    set best ""
    set best_distance [dbu [expr {$reach eq "" ? $::spare_reach : $reach}]]
    foreach inst [dict get $::spares $function] {
        lassign [location [lindex [$inst getITerms] 0]] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return {}
    }
    dict set ::spares $function [lsearch -all -inline -not -exact [dict get $::spares $function] $best]
    return [list $best [format %.1f [um $best_distance]]]
}

# The net that a pin leaves keeps wire up to the pin, so it is rerouted too.
proc move_pin {term net} {
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        dict set ::changed [$old getName] 1
    }
    $term connect $net
    dict set ::changed [$net getName] 1
}

proc spare_output {spare} {
    set name "[$spare getName]_out"
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    move_pin [$spare findITerm X] $net
    return $net
}

# READ
set start [clock milliseconds]
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach {corner library} [list slow $::env(SLOW_LIB) fast $::env(FAST_LIB)] {
    read_liberty -corner $corner $library
    read_liberty -corner $corner $::env(SRAM_LIB)
}
read_def $eco_dir/final.def
read_clocked_timing
set block [ord::get_db_block]
record_time read $start

# READ BACK
# final.def is spliced as text. Written again from what the router read, it must come back byte
# for byte.
set start [clock milliseconds]
write_def $eco_dir/route/readback_$round.def
if {[file_text $eco_dir/route/readback_$round.def] ne [file_text $eco_dir/final.def]} {
    error "final.def does not read back as it was written, see $eco_dir/route/readback_$round.def"
}
record_time read_back $start

# ROUTING CHECKS
set start [clock milliseconds]
set routing_faults [check_routing final]
set drc_violations 0
if {[file exists $eco_dir/reports/final_drc.rpt]} {
    set drc_violations [regexp -all -line {^violation type:} [file_text $eco_dir/reports/final_drc.rpt]]
}
if {$drc_violations > 0 || $routing_faults > 0} {
    error "the routed ECO has $drc_violations rule violations and $routing_faults routing faults,\
        see $eco_dir/reports/final_drc.rpt"
}
set antenna_pins {}
foreach line [split [file_text $eco_dir/reports/final_antenna.txt] \n] {
    regexp {^Net: (\S+)} $line -> net
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        dict lappend antenna_pins $net $pin
    }
}
record_time checks $start

# EXTRACTION AND REPORTS
set start [clock milliseconds]
extract_corners
record_time extraction $start

set start [clock milliseconds]
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/final_limits.txt
write_verilog -remove_cells $physical_cells $eco_dir/final.v

# TOUCHED ENDPOINTS
# The nets routed in every round so far, the endpoints they reach with their worst slack over both
# corners, and their pins that break a slew or load limit.
set touched {}
for {set earlier 1} {$earlier <= $round} {incr earlier} {
    lappend touched {*}[net_names $eco_dir/route/routed_${earlier}_nets.txt]
}
set endpoints {}
set touched_pins {}
foreach name [lsort -unique $touched] {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    foreach pin $pins {
        dict set touched_pins [get_full_name $pin] $name
    }
    if {[llength $pins] > 0} {
        foreach endpoint [fanout_endpoints $pins] {
            dict set endpoints [get_full_name $endpoint] $endpoint
        }
    }
}

set hold_misses {}
set worst_setup INF
set worst_hold INF
set table [open $eco_dir/reports/final_touched_endpoints.txt w]
puts $table [format "%-64s %10s %10s" endpoint "setup ns" "hold ns"]
foreach name [lsort [dict keys $endpoints]] {
    set pin [dict get $endpoints $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $table [format "%-64s %10.3f %10.3f" $name $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$hold < 0} {
        lappend hold_misses $pin
    }
}
close $table

set limit_misses {}
foreach line [split [file_text $eco_dir/reports/final_limits.txt] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && [dict exists $touched_pins $pin]} {
        dict set limit_misses [dict get $touched_pins $pin] $pin
    }
}
record_time reports $start
record [format "%d rule violations, %d routing faults, %d nets over an antenna rule" \
    $drc_violations $routing_faults [dict size $antenna_pins]]
record [format "%d touched endpoints, worst setup %.3f ns, worst hold %.3f ns, %d hold misses, %d nets over a limit" \
    [dict size $endpoints] $worst_setup $worst_hold [llength $hold_misses] [dict size $limit_misses]]

# REPAIR WITH SPARES
# A repair only connects free spares: a diode at a gate over an antenna rule, a delay cell in
# front of an endpoint that misses hold, and a buf_8 that takes over the loads of a net over a
# slew or load limit. The nets it changes are routed in the next round, up to eco_rounds rounds.
set spares {diode {} delay {} buffer {}}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[a-z0-9]+_[0-9]+_(diode|delay|buffer)_[0-9]+$} [$inst getName] -> function] &&
            [free_spare $inst $function]} {
        dict lappend spares $function $inst
    }
}
set repairing [expr {$round < $eco_rounds}]
set changed {}
set unmet 0

# A diode that the router joins to the gate only above the violating layer does not help, so a
# net that has a spare diode already gets no second one.
dict for {name pins} $antenna_pins {
    if {[lsearch -exact $touched $name] < 0} {
        error "held net $name breaks an antenna rule, see $eco_dir/reports/final_antenna.txt"
    }
    set gate [lindex $pins 0]
    set inst [$block findInst [file dirname $gate]]
    set has_diode 0
    foreach iterm [[$block findNet $name] getITerms] {
        set has_diode [expr {$has_diode || [regexp {^spare_.*_diode_[0-9]+$} [[$iterm getInst] getName]]}]
    }
    set spare ""
    if {$repairing && !$has_diode} {
        set spare [take_spare diode [$inst findITerm [file tail $gate]]]
    }
    if {$spare eq ""} {
        record "unmet: antenna on $name at $gate"
        incr unmet
        continue
    }
    lassign $spare diode distance
    move_pin [$diode findITerm DIODE] [$block findNet $name]
    record "[$diode getName] on $name, $distance um from $gate"
}

foreach pin $hold_misses {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
        set term [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    }
    set spare [expr {$repairing ? [take_spare delay $term] : ""}]
    if {$spare eq ""} {
        record "unmet: hold at [get_full_name $pin], [get_property $pin slack_min] ns"
        incr unmet
        continue
    }
    lassign $spare delay distance
    move_pin [$delay findITerm A] [$term getNet]
    move_pin $term [spare_output $delay]
    record "[$delay getName] in front of [get_full_name $pin], $distance um away"
}

# A spare that the change hangs on a net first takes the same signal from a buffer that the net
# already drives, where that buffer lies no more than retap_slack farther from it than the net's
# driver: the driver, often a small cell or a flop, then loses the long wire to the buffer. Otherwise a spare buffer takes the loads. It must stand
# within half the way from the driver to its farthest load, or the driver would still see most of
# the wire. A net that a spare buffer drives gets no second one.
set retap_slack 20.0
dict for {name pin} $limit_misses {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set retapped 0
    if {$repairing && $driver ne ""} {
        set taps {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend taps [list $inst $output]
                }
            }
        }
        lassign [location $driver] driver_x driver_y
        foreach iterm $loads {
            if {![string match spare_* [[$iterm getInst] getName]]} continue
            lassign [location $iterm] x y
            set best ""
            set best_distance [expr {abs($x - $driver_x) + abs($y - $driver_y) + [dbu $retap_slack]}]
            foreach tap $taps {
                lassign $tap inst output
                lassign [location [$inst findITerm X]] tap_x tap_y
                set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
                if {$distance < $best_distance} {
                    set best $tap
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                lassign $best inst output
                move_pin $iterm $output
                record "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes $name from [$inst getName], [format %.1f [um $best_distance]] um away"
                set retapped 1
            }
        }
    }
    if {$retapped} continue
    set spare ""
    if {$repairing && $driver ne "" && [llength $loads] > 0 &&
            ![regexp {^spare_.*_buffer_[0-9]+$} [[$driver getInst] getName]]} {
        lassign [location $driver] x y
        set farthest 0
        foreach iterm $loads {
            lassign [location $iterm] load_x load_y
            set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
        }
        set spare [take_spare buffer $driver [expr {min($spare_reach, [um $farthest] / 2)}]]
    }
    if {$spare eq ""} {
        record "unmet: limit at $pin on $name"
        incr unmet
        continue
    }
    lassign $spare buffer distance
    set output [spare_output $buffer]
    foreach iterm $loads {
        move_pin $iterm $output
    }
    move_pin [$buffer findITerm A] $net
    record "[$buffer getName] drives the [llength $loads] loads of $name, $distance um from its driver"
}

# NEXT ROUND
if {[dict size $changed] > 0} {
    set next [expr {$round + 1}]
    set list [open $eco_dir/route/round_${next}_nets.txt w]
    foreach name [lsort [dict keys $changed]] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $list $name
    }
    close $list
    write_def $eco_dir/route/round_$next.def
    record "[dict size $changed] nets changed, routed again in round $next"
} elseif {[dict size $antenna_pins] > 0} {
    error "[dict size $antenna_pins] touched nets break an antenna rule, see $eco_dir/reports/final_antenna.txt"
} else {
    record "done, $unmet misses left"
}
