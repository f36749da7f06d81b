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

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A spare is free while its output drives nothing, and a diode while it is open or on its
# group's low tie net.
proc free_spare {inst function} {
    if {![regexp {^spare_([a-z0-9]+)_((?:tap)?[0-9]+)_} [$inst getName] -> region group]} {
        return 0
    }
    if {$function eq "diode"} {
        set net [[$inst findITerm DIODE] getNet]
        return [expr {$net eq "NULL" || [$net getName] eq "spare_${region}_${group}_low"}]
    }
    set net [[output_term $inst] getNet]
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

# The nearest free spare of a function to a pin, by Manhattan distance and within a reach in um.
# Returns the spare and its distance in um, or nothing.
proc nearest_spare {function term {reach ""}} {
    lassign [location $term] x y
    set best ""
    set best_distance [expr {$reach eq "" ? "Inf" : [dbu $reach]}]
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
    return [list $best [format %.1f [um $best_distance]]]
}

# The same, taken from the pool.
proc take_spare {function term {reach ""}} {
    set spare [nearest_spare $function $term [expr {$reach eq "" ? $::spare_reach : $reach}]]
    if {[llength $spare]} {
        dict set ::spares $function [lsearch -all -inline -not -exact [dict get $::spares $function] [lindex $spare 0]]
    }
    return $spare
}

proc give_back {function inst} {
    dict lappend ::spares $function $inst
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
    move_pin [output_term $spare] $net
    return $net
}

# Half the perimeter of the box round points, in um
proc span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc distance {a b} {
    lassign [location $a] a_x a_y
    lassign [location $b] b_x b_y
    um [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}

proc describe {iterm} {
    set inst [$iterm getInst]
    return "[$inst getName] ([string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]])"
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
set slews {}
foreach name [lsort -unique $touched] {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    foreach pin $pins {
        dict set touched_pins [get_full_name $pin] $name
        dict set slews [get_full_name $pin] [get_property $pin slew_max]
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

# Pins over a limit, and the touched nets whose worst transition is within slew_band of the limit,
# which a free spare buffer at hand repairs too: sign-off extracts on its own and read up to 0.6%
# more than the stage on the same pin. A wider band cost rounds, since a net near the limit that
# a buf_2 took over came out over it.
set limit_misses {}
foreach line [split [file_text $eco_dir/reports/final_limits.txt] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && [dict exists $touched_pins $pin]} {
        dict set limit_misses [dict get $touched_pins $pin] $pin
    }
}
set slew_limit [sta::max_slew_check_limit]
set slew_band 0.02
set slew_tight [expr {$slew_limit * (1 - $slew_band)}]
set tight_nets {}
set worst_slew 0.0
set worst_slew_pin ""
dict for {pin_name name} $touched_pins {
    set slew [dict get $slews $pin_name]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $pin_name
    }
    if {$slew > $slew_tight && ![dict exists $limit_misses $name]} {
        dict set tight_nets $name $pin_name
    }
}
record_time reports $start
record [format "%d rule violations, %d routing faults, %d nets over an antenna rule" \
    $drc_violations $routing_faults [dict size $antenna_pins]]
record [format "%d touched endpoints, worst setup %.3f ns, worst hold %.3f ns, %d hold misses, %d nets over a limit" \
    [dict size $endpoints] $worst_setup $worst_hold [llength $hold_misses] [dict size $limit_misses]]
record [format "worst transition on the touched nets %.3f ns at %s (limit %.2f ns), %d nets over %.3f ns" \
    $worst_slew $worst_slew_pin $slew_limit [expr {[dict size $tight_nets] + [dict size $limit_misses]}] $slew_tight]

# REPAIR WITH SPARES
# A repair only connects free spares: a diode at a gate over an antenna rule, a delay cell in
# front of an endpoint that misses hold, and a tap group's buf_2 or a cluster's buf_8 that takes
# the far loads of a net over a slew or load limit. The nets it changes are routed in the next
# round, up to eco_rounds rounds.
set spares {diode {} delay {} buffer {} tap_buffer {}}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[a-z0-9]+_[0-9]+_(diode|delay|buffer)_[0-9]+$} [$inst getName] -> function]} {
    } elseif {[regexp {^spare_[a-z0-9]+_tap[0-9]+_buffer_[0-9]+$} [$inst getName]]} {
        set function tap_buffer
    } else {
        continue
    }
    if {[free_spare $inst $function]} {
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
# driver: the driver, often a small cell or a flop, then loses the long wire to the buffer. An x1
# buffer is passed over, since it gave the spare a worse edge than the driver did.
set retap_slack 20.0

set tap_buffer_drive 0.0644                  ;# pF at which a buf_2 reaches 0.5 ns at ss with a 0.3 ns input
set kit_wire 0.176e-3                         ;# pF per um of routed wire, half on met2 and half on met3
set corner [sta::find_corner slow]
set headroom [expr {1 - $eco_limit_margin / 100.0}]

proc retap {name driver loads} {
    set taps {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_([2-9]|1[0-9])$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend taps [list $inst $output]
            }
        }
    }
    set retapped 0
    foreach iterm $loads {
        if {![string match spare_* [[$iterm getInst] getName]]} continue
        set best ""
        set best_distance [expr {[distance $iterm $driver] + $::retap_slack}]
        foreach tap $taps {
            lassign $tap inst output
            set tap_distance [distance $iterm [$inst findITerm X]]
            if {$tap_distance < $best_distance} {
                set best $tap
                set best_distance $tap_distance
            }
        }
        if {$best ne ""} {
            lassign $best inst output
            move_pin $iterm $output
            record "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes $name from [$inst getName],\
                [format %.1f $best_distance] um away"
            set retapped 1
        }
    }
    return $retapped
}

# The load that a set of pins puts on a driver at a point: their pins, and the wire over their span
# at the net's own extracted capacitance a um or, where more, at the kit's figure over the longer
# of 1.4 spans and 0.8 of the summed distances. A new net among held wires took up to twice the
# old net's capacitance a um of span.
proc estimate_load {point iterms wire_per_um pin_load} {
    set points [list [location $point]]
    set star 0.0
    foreach iterm $iterms {
        lappend points [location $iterm]
        set star [expr {$star + [distance $point $iterm]}]
    }
    set span [span $points]
    expr {max($wire_per_um * $span, $::kit_wire * max(1.4 * $span, 0.8 * $star)) + $pin_load * [llength $iterms]}
}

proc net_pins {name} {
    set driver ""
    set loads {}
    foreach iterm [[$::block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    list $driver $loads
}

proc farther_from {point a b} {
    expr {[distance $point $a] < [distance $point $b] ? 1 : -1}
}

proc is_spare_buffer {inst} {
    regexp {^spare_.*_buffer_[0-9]+$} [$inst getName]
}

# The loads that a buffer at a distance from the driver takes: the spare pins that the change hung
# on the net and every load beyond the buffer.
proc far_loads {driver loads buffer_distance} {
    lmap iterm $loads {
        expr {[string match spare_* [[$iterm getInst] getName]] || [distance $driver $iterm] > $buffer_distance ? $iterm : [continue]}
    }
}

# A net over a limit, or near it, gets a spare buffer beside its driver that takes its far loads.
# The nearest free tap-group buf_2 within tap_reach is taken where the estimate of its load leaves
# it headroom, and otherwise a cluster's buf_8 within half the way to the farthest load, or the
# buf_2 after all where no buf_8 is that near or the wire to it would overload the driver. The
# estimates take the wire at the net's own extracted capacitance a um of span, and the driver's
# strength from its transition now. A net whose driver is a spare buffer gets no other, except
# that a buf_2 still over hands on to a buf_8 or shares its loads with a second buf_2. A driver
# that feeds a repair buffer gets a second one only while it is over the limit. Returns 1 on a
# repair.
proc buffer_loads {name} {
    lassign [net_pins $name] driver loads
    if {$driver eq "" || ![llength $loads] || !$::repairing} {
        return 0
    }
    if {[retap $name $driver $loads]} {
        return 1
    }
    set driver_inst [$driver getInst]
    set buffered [is_spare_buffer $driver_inst]
    if {$buffered && !([dict exists $::limit_misses $name] && [string match *__buf_2 [[$driver_inst getMaster] getName]])} {
        return 0
    }
    foreach iterm $loads {
        set output [output_term [$iterm getInst]]
        if {[is_spare_buffer [$iterm getInst]] && [$output getNet] ne "NULL" && [string match *_out [[$output getNet] getName]] &&
                ![dict exists $::limit_misses $name]} {
            return 0
        }
    }

    # Figures of the round
    set sta_net [get_nets $name]
    set wire [$sta_net wire_capacitance $::corner max]
    set pins [$sta_net pin_capacitance $::corner max]
    set points [list [location $driver]]
    foreach iterm $loads {
        lappend points [location $iterm]
    }
    set wire_per_um [expr {[span $points] > 5.0 ? $wire / [span $points] : $::kit_wire}]
    set pin_load [expr {$pins / [llength $loads]}]
    set driver_slew [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] slew_max]
    set driver_drive [expr {($wire + $pins) * $::slew_limit / max($driver_slew, 0.01)}]
    set farthest 0.0
    foreach iterm $loads {
        set farthest [expr {max($farthest, [distance $driver $iterm])}]
    }

    set choice {}
    set fallback {}
    set source [$::block findNet $name]
    if {!$buffered} {
        set spare [take_spare tap_buffer $driver $::tap_reach]
        if {[llength $spare]} {
            lassign $spare buffer buffer_distance
            set far [far_loads $driver $loads $buffer_distance]
            set near [lmap iterm $loads { expr {$iterm in $far ? [continue] : $iterm} }]
            set input [$buffer findITerm A]
            if {[estimate_load $driver [concat $near [list $input]] $wire_per_um $pin_load] > $::headroom * $driver_drive} {
                set far $loads
            }
            set load [estimate_load [output_term $buffer] $far $wire_per_um $pin_load]
            set choice [list tap_buffer $buffer $buffer_distance $far $load]
            if {$load > $::headroom * $::tap_buffer_drive} {
                set fallback $choice
                set choice {}
            }
        }
    }
    if {![llength $choice]} {
        set spare [take_spare buffer $driver [expr {min($::spare_reach, $farthest / 2)}]]
        if {[llength $spare]} {
            lassign $spare buffer buffer_distance
            set far [expr {$buffered ? $loads : [far_loads $driver $loads $buffer_distance]}]
            if {![llength $far]} {
                set far $loads
            }
            set near [lmap iterm $loads { expr {$iterm in $far ? [continue] : $iterm} }]
            set input [$buffer findITerm A]
            set choice [list buffer $buffer $buffer_distance $far [estimate_load [output_term $buffer] $far $wire_per_um $pin_load]]
            if {[llength $fallback] && [estimate_load $driver [concat $near [list $input]] $wire_per_um $pin_load] > $::headroom * $driver_drive} {
                give_back buffer $buffer
                set choice $fallback
            } elseif {[llength $fallback]} {
                give_back tap_buffer [lindex $fallback 1]
            }
        } elseif {$buffered} {
            set spare [take_spare tap_buffer $driver $::tap_reach]
            if {[llength $spare]} {
                lassign $spare buffer buffer_distance
                set far [lmap iterm $loads {
                    expr {[distance [output_term $buffer] $iterm] < [distance $driver $iterm] ? $iterm : [continue]}
                }]
                if {![llength $far] || [llength $far] == [llength $loads]} {
                    set far [lrange [lsort -command [list farther_from $driver] $loads] 0 [expr {[llength $loads] / 2 - 1}]]
                }
                set choice [list tap_buffer $buffer $buffer_distance $far [estimate_load [output_term $buffer] $far $wire_per_um $pin_load]]
                set source [[$driver_inst findITerm A] getNet]
            }
        } else {
            set choice $fallback
        }
    }
    if {![llength $choice]} {
        return 0
    }

    lassign $choice function buffer buffer_distance far load
    set output [spare_output $buffer]
    foreach iterm $far {
        move_pin $iterm $output
    }
    move_pin [$buffer findITerm A] $source
    dict incr ::buffers_taken $function
    record [format "%s takes %d of the %d loads of %s from %s, %s um away, about %.1f fF on its output" \
        [$buffer getName] [llength $far] [llength $loads] $name [describe $driver] $buffer_distance [expr {$load * 1000}]]
    return 1
}

# The net, its driver and the nearest free buffer spare of either size, for a stop
proc stop_message {name} {
    set pin [dict get $::limit_misses $name]
    set slew [expr {[dict exists $::slews $pin] ? [dict get $::slews $pin] : 0.0}]
    lassign [net_pins $name] driver loads
    if {$driver eq ""} {
        return [format "%s stays over a limit at %s (%.3f ns), and no cell drives it" $name $pin $slew]
    }
    set nearest {}
    foreach function {tap_buffer buffer} {
        set spare [nearest_spare $function $driver]
        if {[llength $spare] && (![llength $nearest] || [lindex $spare 1] < [lindex $nearest 1])} {
            set nearest $spare
        }
    }
    set spare_text "no free buffer spare is left"
    if {[llength $nearest]} {
        set spare_text "the nearest free buffer spare is [describe [lindex [[lindex $nearest 0] getITerms] 0]], [lindex $nearest 1] um away"
    }
    format "%s stays over a limit at %s (%.3f ns), driven by %s; %s" $name $pin $slew [describe $driver] $spare_text
}

set buffers_taken {tap_buffer 0 buffer 0}
set stops {}
foreach name [lsort [dict keys $limit_misses]] {
    if {![buffer_loads $name]} {
        lappend stops [stop_message $name]
    }
}
foreach name [lsort [dict keys $tight_nets]] {
    buffer_loads $name
}
foreach line $stops {
    record "stopped: $line"
}
if {[llength $stops]} {
    error "metal eco: [llength $stops] touched nets stay over a limit, first [lindex $stops 0]"
}
if {[dict get $buffers_taken tap_buffer] + [dict get $buffers_taken buffer]} {
    record "[dict get $buffers_taken tap_buffer] tap buffers and [dict get $buffers_taken buffer] cluster buffers taken"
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
    set held {}
    set taken {}
    foreach path [glob -nocomplain $eco_dir/route/released_*_nets.txt] {
        lappend held {*}[net_names $path]
    }
    foreach line [split [file_text $eco_dir/reports/eco_summary.txt] \n] {
        if {[regexp {^round \d+: (spare_\S+) takes \d+ of the} $line -> spare]} {
            lappend taken $spare
        }
    }
    set tap_buffers [llength [lsearch -all -regexp $taken {_tap[0-9]+_buffer_}]]

    # The repairs take no account of setup, so a miss on the touched endpoints is only reported
    # here and left to sign-off's slack check, which reads about 0.2 ns better than this estimate.
    if {$worst_setup < 0} {
        record [format "setup miss: worst setup %.3f ns on the touched endpoints, see %s" $worst_setup \
            $eco_dir/reports/final_touched_endpoints.txt]
    }
    record [format "done after %d rounds, every touched net within the slew and load limits, %d hold misses left;\
        %d tap buffers and %d cluster buffers taken by the repairs; %d held nets routed again%s" $round $unmet \
        $tap_buffers [expr {[llength $taken] - $tap_buffers}] [llength [lsort -unique $held]] \
        [expr {[llength $held] ? ": [lsort -unique $held]" : ""}]]
}
