# SPARE CELLS
# Clusters of spare cells are placed among the logic that they serve, in each unit's region in
# proportion to its cells, and later fixed. Their inputs are tied to the cluster's tie cell and
# their outputs are left open. The flop's clock is tied too: hung on the core_clk tree, the spare
# flops took 0.5 ns of setup slack from the lanes' bank paths at the tree stage, so a change that
# uses one joins it to the nearest leaf net of the tree in metal.
set block [ord::get_db_block]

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
# that is one region.
set regions {}
set visited {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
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

# SITES
# Every logic cell counts for the sites' reach, and those of one region name the sites. Repeaters
# that the flow added are no logic, since a change can tap their nets anywhere along the route.
file mkdir $flow_dir/reports
set cells_file [open $flow_dir/reports/spare_region_cells.tsv w]
foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {conb|diode|clkbuf|clkinv|tapvpwr} [$master getName]]} continue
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
puts [exec python3 [file join [file dirname [info script]] .. scripts spare_sites.py] \
    $flow_dir/reports/spare_region_cells.tsv $flow_dir/reports/spare_sites.tsv \
    --cells-per-cluster $spare_cells_per_cluster --reach $spare_site_reach]

# CLUSTERS
set db [ord::get_db]
set spare_cluster_width 0.0
foreach {function master count} $spare_mix {
    set spare_cluster_width [expr {$spare_cluster_width + $count * [um [[$db findMaster $master] getWidth]]}]
}
set spares {}
set sites [open $flow_dir/reports/spare_sites.tsv]
while {[gets $sites line] >= 0} {
    lassign $line region cluster x y
    set prefix spare_${region}_$cluster
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie_0]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high

    # Three rows centred on the site, filled in turn, so that legalization moves no cell far from it
    set row_height [um [[$tie getMaster] getHeight]]
    set row_starts [lmap row {-1 0 1} { expr {$x - $spare_cluster_width / 6.0} }]
    set row_index 0
    set members [list $tie]
    foreach {function master count} $spare_mix {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${function}_$k]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    RESET_B { $iterm connect $high }
                    default { $iterm connect $low }
                }
            }
            lappend members $inst
            lappend spares $inst
        }
    }
    foreach inst $members {
        set row_x [lindex $row_starts $row_index]
        $inst setLocation [dbu $row_x] [dbu [expr {$y + ($row_index - 1) * $row_height}]]
        lset row_starts $row_index [expr {$row_x + [um [[$inst getMaster] getWidth]]}]
        set row_index [expr {($row_index + 1) % 3}]
    }
    lappend spares $tie
}
close $sites
foreach inst $spares {
    $inst setPlacementStatus PLACED
}

# Repair must keep every spare.
set kept {}
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
puts "spare cells: [llength $spares] in [llength [split [string trim [exec cat $flow_dir/reports/spare_sites.tsv]] \n]] clusters"
