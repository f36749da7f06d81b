# SPARE CELLS
# Clusters of spare cells are placed among the logic that they serve, in each unit's region in
# proportion to its cells, and later fixed. Tap groups of small gates and buffers lie closer
# together, within the wire that a small driver can take. Inputs are tied to the group's own tie
# cell and outputs are left open. The flops' clocks are tied too: hung on the core_clk tree, the spare
# flops took 0.5 ns of setup slack from the lanes' bank paths at the tree stage, so a change that
# uses one joins it to the nearest leaf net of the tree in metal.
set spare_sites_script [file join [file dirname [info script]] .. scripts spare_sites.py]

proc spare_region {register} {
    set name [string map {\\ ""} $register]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.(.*)$} $name -> lane local]} {
        return [expr {[regexp $::front_registers $local] ? "channel" : "lane"}]$lane
    }
    switch -glob -- $name {
        u_refill.* { return refill }
        u_rebuild.* { return rebuild }
        u_packer.* { return packer }
        default { return centre }
    }
}

# Each combinational cell goes to the region of the registers and macros that read it, where
# that is one region. Every logic cell is written with its region and place, for the sites' reach.
# Repeaters that the flow added are no logic, since a change can tap their nets anywhere along
# the route.
proc write_logic_cells {path} {
    set block [ord::get_db_block]
    set regions {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
        set region [spare_region [$inst getName]]
        if {![[$inst getMaster] isBlock]} {
            dict set regions $inst $region 1
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK clk0 clk1}} {
                lappend nets [$iterm getNet]
            }
        }
        while {[llength $nets]} {
            set nets [lassign $nets net]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {[[$cell getMaster] isSequential] || [dict exists $regions $cell $region]} continue
            dict set regions $cell $region 1
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    set cells_file [open $path w]
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {[string match spare_* [$cell getName]]} continue
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {conb|diode|clkbuf|clkinv|tapvpwr|dlclkp} [$master getName]]} continue
        if {[regexp {__(buf|bufbuf|bufinv|inv|dlygate4sd\d)_\d+$} [$master getName]] && ![string match _* [$cell getName]]} continue
        set region -
        if {[dict exists $regions $cell] && [dict size [dict get $regions $cell]] == 1} {
            set region [dict keys [dict get $regions $cell]]
        }
        set box [$cell getBBox]
        puts $cells_file [format "%s\t%.2f\t%.2f" $region \
            [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    close $cells_file
}

# The free spares of one kind of group, by function and place.
proc write_spare_places {path tap} {
    set places [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_[a-z]+\d?_(tap)?\d+_([a-z_0-9]+)_\d+$} [$inst getName] -> label function]} continue
        if {$function eq "tie" || ($label eq "tap") != $tap} continue
        set box [$inst getBBox]
        puts $places [format "%s\t%.2f\t%.2f" $function \
            [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    close $places
}

# Each site gets the mix and its own tie cell, in three rows centred on the site and filled in
# turn, so that legalization moves no cell far from it. Groups of a region are numbered on from
# those that it has.
proc place_spares {sites_file label mix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set width 0.0
    foreach {function master count} $mix {
        set width [expr {$width + $count * [um [[$db findMaster $master] getWidth]]}]
    }
    set placed {}
    set sites [open $sites_file]
    while {[gets $sites line] >= 0} {
        lassign $line region cluster x y
        set cluster 0
        while {[$block findInst spare_${region}_$label${cluster}_tie_0] ne "NULL"} {
            incr cluster
        }
        set prefix spare_${region}_$label$cluster
        set low [odb::dbNet_create $block ${prefix}_low]
        set high [odb::dbNet_create $block ${prefix}_high]
        set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie_0]
        [$tie findITerm LO] connect $low
        [$tie findITerm HI] connect $high

        set row_height [um [[$tie getMaster] getHeight]]
        set row_starts [lmap row {-1 0 1} { expr {$x - $width / 6.0} }]
        set row_index 0
        set members [list $tie]
        foreach {function master count} $mix {
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${function}_$k]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                        $iterm connect $high
                    } else {
                        $iterm connect $low
                    }
                }
                lappend members $inst
            }
        }
        foreach inst $members {
            set row_x [lindex $row_starts $row_index]
            $inst setLocation [dbu $row_x] [dbu [expr {$y + ($row_index - 1) * $row_height}]]
            lset row_starts $row_index [expr {$row_x + [um [[$inst getMaster] getWidth]]}]
            set row_index [expr {($row_index + 1) % 3}]
            $inst setPlacementStatus PLACED
        }
        lappend placed {*}$members
    }
    close $sites
    return $placed
}

# New spares go into the gaps of the legalized logic, which keeps its places, and stay where they
# are from here on. They keep out of the bus band under the macro row and the pin strips beside the
# macros, where the port-0 buses and the SRAM input buffers already fill the tracks: a cluster there
# sent a bus net round it and left a slew miss that the post-route rounds could not mend. Tap groups,
# six small cells, may enter the band, since the cells at its top (registers and gates by the
# SRAM pins) lie 35 um and more above it.
proc legalize_spares {spares band} {
    set block [ord::get_db_block]
    set new {}
    foreach inst $spares {
        dict set new $inst 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set macro_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
    set row_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes { $box yMin }]]
    set row_top [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box yMax }]]
    set core [$block getCoreArea]
    set blockages {}
    if {$band} {
        lappend blockages [odb::dbBlockage_create $block [$core xMin] [expr {$row_bottom - [dbu $::bus_band_depth]}] [$core xMax] $row_bottom]
    }
    foreach box $macro_boxes {
        lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $::spare_pin_strip]}] $row_bottom [$box xMin] $row_top]
        lappend blockages [odb::dbBlockage_create $block [$box xMax] $row_bottom [expr {[$box xMax] + [dbu $::spare_pin_strip]}] $row_top]
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $spares {
        $inst setPlacementStatus FIRM
    }
}

# One pass of sites for both kinds of group. The first pass spreads clusters over the logic in
# proportion to it and tops up the reach; later passes add groups only where a logic cell has no
# free spare of some function within the reach, less the room that later repairs may move cells.
proc add_spares {pass} {
    global flow_dir
    set reports $flow_dir/reports/spares
    file mkdir $reports
    write_logic_cells $reports/logic_cells_$pass.tsv
    set script $::spare_sites_script
    set added {}
    foreach {label mix site_reach reach per_group} [list \
            "" $::spare_mix $::spare_site_reach $::spare_reach $::spare_cells_per_cluster \
            tap $::tap_mix $::tap_site_reach $::tap_reach $::tap_cells_per_group] {
        set sites $reports/sites_${label}_$pass.tsv
        set options [list --cells-per-cluster $per_group --reach $site_reach]
        if {$pass > 1} {
            write_spare_places $reports/spares_${label}_$pass.tsv [expr {$label eq "tap"}]
            lappend options --existing $reports/spares_${label}_$pass.tsv --need [expr {$reach - $::spare_reach_reserve}]
        }
        puts [exec python3 $script $reports/logic_cells_$pass.tsv $sites {*}$options]
        set spares [place_spares $sites $label $mix]
        if {[llength $spares]} {
            legalize_spares $spares [expr {$label ne "tap"}]
        }
        lappend added {*}$spares
    }
    puts "spare pass $pass: [llength $added] spare cells added"
    return [llength $added]
}

# Repair must keep every spare.
proc keep_spares {} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            lappend kept [$inst getName]
        }
    }
    set_dont_touch [get_cells $kept]
}
