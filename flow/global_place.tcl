source [file join [file dirname [info script]] open.tcl]

open_stage 4_scan_swap
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Tie cells keep a site free on each side, where some neighbours break a poly rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# CHANNEL DENSITY
# The channels are capped at a low cell density during global placement, so that the lane
# datapath stays in the strip and the channels' vertical tracks are left to the macro wires.
# The caps go again before legalization, which would take them for hard blockages. In the
# data-flow floorplan the fences below keep the round out of the channels instead.
set caps {}
set macros [find_macros]
if {$lane_floorplan ne "dataflow"} {
    foreach lane {0 1 2 3} {
        set west [[dict get $macros $lane slot] getBBox]
        set east [[dict get $macros $lane frequency] getBBox]
        set cap [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
        $cap setMaxDensity $channel_density
        lappend caps $cap
    }
}

# The port-0 buses of the outer lanes run east-west in the rows just under the macro row, where
# they take most of the horizontal tracks. Those rows are capped too.
set core [$block getCoreArea]
set row_bottom [[[dict get $macros 0 slot] getBBox] yMin]
set cap [odb::dbBlockage_create $block [$core xMin] [expr {$row_bottom - [dbu $bus_band_depth]}] [$core xMax] $row_bottom]
$cap setMaxDensity $bus_band_density
lappend caps $cap

# The rows between the macro row and the north edge hold the macros' port-1 ties. Logic placed
# there reaches the rest only over the macros' north ends, and the input FIFO spread into them
# from the centre column and overflowed met1 to met3 over lane 1's frequency bank. They are capped
# on both sides of the column.
set row_top [[[dict get $macros 0 slot] getBBox] yMax]
set column_west [[[dict get $macros 1 frequency] getBBox] xMax]
set column_east [[[dict get $macros 2 slot] getBBox] xMin]
foreach {west east} [list [$core xMin] $column_west $column_east [$core xMax]] {
    set cap [odb::dbBlockage_create $block $west $row_top $east [$core yMax]]
    $cap setMaxDensity $north_gap_density
    lappend caps $cap
}

# FENCES
# In the data-flow floorplan each lane's port-0 front end is fenced into its channel and the rest
# of its round into the strip under its banks, and the output packer under the south pins. The
# fences leave the centre column and the middle of the strip to the other units. They are removed
# again after global placement, so that legalization can put repair and clock buffers by their loads.
set fences {}
if {$lane_floorplan eq "dataflow"} {
    set front_registers {^(candidate|table_word|count_data|count_requested|u_candidate_gate|u_table_gate|u_slot_bank|u_frequency_bank)\M}
    set clock_pins {CLK clk0 clk1}

    # Gives the owner to each combinational cell in the fan-in of an instance, up to registers,
    # macros and tie cells.
    proc claim_fanin {inst owner} {
        global owners clock_pins
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni $clock_pins} {
                lappend nets [$iterm getNet]
            }
        }
        while {[llength $nets]} {
            set nets [lassign $nets net]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {[[$cell getMaster] isSequential] || [dict exists $owners $cell $owner]} continue
            set inputs {}
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            if {![llength $inputs]} continue
            dict set owners $cell $owner 1
            lappend nets {*}$inputs
        }
    }

    # Owners are front.N and round.N for the two parts of lane N, and the unit for other registers.
    set owners {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^g_lane\[(\d+)\]\.u_lane\.(.*)$} $name -> lane local]} {
            set owner [expr {[[$inst getMaster] isBlock] || [regexp $front_registers $local] ? "front" : "round"}].$lane
        } else {
            set owner [lindex [split $name .] 0]
        }
        claim_fanin $inst $owner
        if {![[$inst getMaster] isBlock]} {
            dict set owners $inst $owner 1
        }
    }

    # Every wire between the centre column and the strip passes the column's foot. With the lanes'
    # logic out of the middle, the rebuild engine spread into the lower column and met2 overflowed
    # there, so the lower half of the column is capped like the channels. The FIFO keeps the upper half.
    set west [[dict get $macros 1 frequency] getBBox]
    set east [[dict get $macros 2 slot] getBBox]
    set cap [odb::dbBlockage_create $block [$west xMax] $row_bottom [$east xMin] [expr {($row_bottom + [$west yMax]) / 2}]]
    $cap setMaxDensity $channel_density
    lappend caps $cap

    # Fence boxes: each channel, the strip under each lane from the back-to-back gaps to the middle,
    # and the packer's rows under the south pins, which are centred on the column.
    set strip_top [expr {$row_bottom - [dbu $macro_halo]}]
    set centre_x [expr {([[[dict get $macros 1 frequency] getBBox] xMax] + [[[dict get $macros 2 slot] getBBox] xMin]) / 2}]
    set centre_half [dbu [expr {$centre_strip_width / 2}]]
    set gap_01 [expr {([[[dict get $macros 0 frequency] getBBox] xMax] + [[[dict get $macros 1 slot] getBBox] xMin]) / 2}]
    set gap_23 [expr {([[[dict get $macros 2 frequency] getBBox] xMax] + [[[dict get $macros 3 slot] getBBox] xMin]) / 2}]
    set strips [list [list [$core xMin] $gap_01] [list $gap_01 [expr {$centre_x - $centre_half}]] \
        [list [expr {$centre_x + $centre_half}] $gap_23] [list $gap_23 [$core xMax]]]
    set boxes {}
    foreach lane {0 1 2 3} {
        set west [[dict get $macros $lane slot] getBBox]
        set east [[dict get $macros $lane frequency] getBBox]
        dict set boxes front.$lane [list [expr {[$west xMax] + [dbu $macro_halo]}] [$west yMin] \
            [expr {[$east xMin] - [dbu $macro_halo]}] [$west yMax]]
        lassign [lindex $strips $lane] strip_west strip_east
        dict set boxes round.$lane [list $strip_west [$core yMin] $strip_east $strip_top]
    }
    set packer_half [dbu [expr {$south_pin_span / 2}]]
    dict set boxes u_packer [list [expr {$centre_x - $packer_half}] [$core yMin] \
        [expr {$centre_x + $packer_half}] [expr {[$core yMin] + [dbu $packer_depth]}]]

    dict for {fence box} $boxes {
        set region [odb::dbRegion_create $block $fence]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region {*}$box
        dict set fences $fence [odb::dbGroup_create $region $fence]
    }

    # A cell joins a lane only when that lane's registers and macros alone read it, and its front
    # end only when no register of the round reads it. The symbol resolve of P4, which also gives
    # the count address, thus stays in the strip with x.
    dict for {cell parts} $owners {
        set parts [dict keys $parts]
        set lanes [lsort -unique [lmap part $parts { lindex [split $part .] 1 }]]
        if {[llength $lanes] == 1 && [lsearch -not -regexp $parts {^(front|round)\.}] < 0} {
            set fence [expr {[lsearch -glob $parts round.*] >= 0 ? "round" : "front"}].$lanes
        } elseif {[llength $parts] == 1 && [dict exists $fences $parts]} {
            set fence $parts
        } else {
            continue
        }
        [dict get $fences $fence] addInst $cell
    }
    dict for {fence group} $fences {
        puts [format "fence: %s holds %d cells" $fence [llength [$group getInsts]]]
    }
}

global_placement -timing_driven -density $place_density

foreach cap $caps {
    odb::dbBlockage_destroy $cap
}
dict for {fence group} $fences {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

save_stage 5_global_place
