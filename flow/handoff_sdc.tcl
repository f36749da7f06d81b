set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set reports $::env(FLOW_DIR)/reports
set handoff_dir $::env(HANDOFF_DIR)

# CORNERS
# Each corner's role for the SDC and its parasitics. The typical SPEF is the one that the timing
# view of that corner extracted.
set corners [dict create \
    ss_100C_1v60 [list slow $reports/slow.spef] \
    tt_025C_1v80 [list typical $handoff_dir/spef/$::env(LEVEL)_tt_025C_1v80.spef] \
    ff_n40C_1v95 [list fast $reports/fast.spef]]
if {![dict exists $corners $corner]} {
    error "no corner $corner, only [dict keys $corners]"
}
lassign [dict get $corners $corner] role spef
set cell_library [file join [file dirname $::env(SLOW_LIB)] sky130_fd_sc_hd__$corner.lib]

# The constraints are read as sign-off reads them in this mode and corner, so that the test pins'
# case analysis and the SRAM derate match the signed-off timing.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $cell_library
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DB)
read_spef $spef

# TIMING
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# STAND-ALONE SDC
# The port delays count from a register's clock pin (-reference_pin), which only this layout has.
# Each is written as a number instead: an input delay plus that pin's clock arrival, an output
# delay less it, both on the same side (max or min) as the delay.
set written $::env(HANDOFF_WORK)/sdc/${mode}_$corner.written.sdc
set sdc $handoff_dir/sdc/$::env(LEVEL)_${mode}_$corner.sdc
file mkdir [file dirname $written] [file dirname $sdc]
write_sdc -no_timestamp $written

set input [open $written]
set output [open $sdc w]
set resolved 0
while {[gets $input line] >= 0} {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
            $line -> command delay options pin_name ports]} {
        if {![regexp { -(max|min)\M} $options -> side] || [regexp { -(rise|fall)\M} $options]} {
            error "a port delay for both sides or by edge is not resolved: $line"
        }
        set arrival [get_property [get_pins $pin_name] arrival_${side}_rise]
        if {$command eq "set_input_delay"} {
            set delay [expr {$delay + $arrival}]
        } else {
            set delay [expr {$delay - $arrival}]
        }
        set line [format "%s %.4f %s %s" $command $delay $options $ports]
        incr resolved
    } elseif {[string match "*-reference_pin*" $line]} {
        error "a port delay with a reference pin is not resolved: $line"
    }
    puts $output $line
}
close $input
close $output
puts "resolved $resolved port delays into $sdc"
