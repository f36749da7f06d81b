# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM MACROS
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The macro has a typical view only (1.8 V, 25 C). Away from the typical corner its delays are
# scaled by the cell library's own ratio to tt_025C_1v80, the larger of a flop's clock-to-output
# and a buffer's delay at 0.2 ns slew and 6.9 fF: 1.95 at ss_100C_1v60 and 0.55 at ff_n40C_1v95.
# The memory compiler's own corners, all at 1.8 V and 25 C, differ by 10% only, and the other side
# of each corner keeps that 10%. Its setup checks take the late factor too; its hold checks keep
# the view's values, since a smaller one would help. The flow times both corners in one session,
# so it takes the wider factor on each side.
set sram_early 0.55
set sram_late 1.95
if {[info exists ::env(SIGNOFF_ROLE)]} {
    switch $::env(SIGNOFF_ROLE) {
        slow {
            set sram_early 0.90
        }
        fast {
            set sram_late 1.10
        }
    }
}
if {![info exists ::env(SIGNOFF_ROLE)] || $::env(SIGNOFF_ROLE) ne "typical"} {
    set_timing_derate -cell_delay -early $sram_early $sram_cells
    set_timing_derate -cell_delay -late $sram_late $sram_cells
    set_timing_derate -cell_check -late $sram_late $sram_cells
}

# TRANSITION LIMIT
# Every SRAM input is held to 0.5 ns at every corner, the default_max_transition of the macro's
# view, because its timing tables stop at 0.04 ns and a slower edge is far outside what was
# characterized. The timer takes a transition limit only on the design, ports or clocks, so this
# one binds on every net. The address and mask pins' own 0.04 ns in the view is met by no cell of
# the kit, and the flow reads a copy of the view without it.
set_max_transition 0.5 [current_design]
