source [file join [file dirname [info script]] open.tcl]

open_stage 5_global_place

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# SRAM INPUT BUFFERS
# Each port-0 input of a macro is driven by a buffer at its pin. The long wires from the lanes and
# the rebuild bus then end in a short one, and the pin sees the fast edge that the macro's timing
# tables were made for. The buffers are kept from later repair, which would take them away again.
set sram_input_buffer sky130_fd_sc_hd__buf_4
set sram_inputs {addr0 din0 csb0 web0 wmask0}
set sram_buffers {}
dict for {lane banks} [find_macros] {
    dict for {bank macro} $banks {
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[lsearch -exact $sram_inputs [regsub {\[\d+\]$} $pin_name ""]] < 0 || [$iterm getNet] eq "NULL"} {
                continue
            }

            # Tied pins, such as the write mask, never switch.
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                continue
            }

            # Just outside the macro edge that the pin lies on
            set pin_box [$iterm getBBox]
            set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
            set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
            set offset [expr {$macro_halo + 1.0}]
            if {abs($x - [um [$box xMax]]) < 2.0} {
                set x [expr {[um [$box xMax]] + $offset}]
            } elseif {abs($x - [um [$box xMin]]) < 2.0} {
                set x [expr {[um [$box xMin]] - $offset - 3.0}]
            } elseif {abs($y - [um [$box yMin]]) < 2.0} {
                set y [expr {[um [$box yMin]] - $offset - 3.0}]
            } else {
                error "[$macro getName]/$pin_name lies on no edge of the macro"
            }
            set pin [get_pins [string map {[ \\[ ] \\]} "[$macro getName]/$pin_name"]]
            lappend sram_buffers [insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -location [list $x $y] \
                -buffer_name sram_input]
        }
    }
}
set_dont_touch $sram_buffers
puts "sram input buffers: [llength $sram_buffers]"

# SLEW, CAPACITANCE AND FANOUT
repair_design

save_stage 6_repair_place
