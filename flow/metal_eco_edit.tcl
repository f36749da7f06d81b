source [file join [file dirname [info script]] open.tcl]

set release_dir $::env(RELEASE_DIR)
set eco_dir $::env(ECO_DIR)

read_views
read_db $release_dir/15_fill.odb
set block [ord::get_db_block]

# PLACEMENT BEFORE
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# PATCH
source $eco_dir/patch/patch.tcl

# WIRES OF TOUCHED NETS
# The router lays these again in the next stage, from the edited pins.
set touched [open $eco_dir/patch/touched_nets.txt]
set cleared 0
foreach name [split [string trim [read $touched]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
close $touched

# METAL ONLY
set instances [$block getInsts]
if {[llength $instances] != [dict size $places]} {
    error "the patch changed the instance count from [dict size $places] to [llength $instances]"
}
foreach inst $instances {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
        error "the patch added, moved or resized $name"
    }
}
puts "metal eco edit: [llength $instances] instances unchanged, wires of $cleared touched nets cleared"

write_db $eco_dir/1_edit.odb
write_def $eco_dir/edited.def
