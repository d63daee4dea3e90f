# Power grid of the slice

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# Top's rows, and the M9 straps that the bumps feed (widths and pitches
# from the top-level floorplan, Power)
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -spacing [expr {$::env(MESH_M9_PITCH) / 2 - $::env(MESH_WIDTH)}] \
    -pitch $::env(MESH_M9_PITCH) -offset $::env(MESH_M9_OFFSET)

# M8 middle rows. Sign-off draws a partition's current out of the middle
# of its M5 pins, so narrow straps of both rails run across the die there,
# a little over 1 um apart (the deck's M8 spacing beside any edge over 1 um
# long), and each gets a stack at every pin of its rail. They belong to
# the core grid: M8 straps of a partition's own grid cut the mesh at its
# edges, and the east strip's cells then read 2.2% on VSS.
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $units}]
set core_top [expr {[[$block getCoreArea] yMax] / $units}]
set middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {tap_engine fading_generator}} {
        set box [$inst getBBox]
        lappend middles [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    }
}
set middles [lsort -real -unique $middles]

set pitch [expr {$::env(MESH_MIDDLE_WIDTH) + $::env(MESH_MIDDLE_GAP)}]
set count $::env(MESH_MIDDLE_STRAPS)
foreach middle $middles {
    set first [expr {$middle - ($count - 1) * $pitch / 2}]
    for {set index 0} {$index < $count} {incr index} {
        add_pdn_stripe -grid core -layer M8 -width $::env(MESH_MIDDLE_WIDTH) -pitch $core_top \
            -offset [expr {$first + $index * $pitch - $core_bottom}] -number_of_straps 1 -nets [lindex {VDD VSS} [expr {$index % 2}]]
    }
}

# The M8 mesh, 2 um straps with the rails alternating every 6 um, leaves
# out the straps near the middle rows. pdngen drops a 2 um strap that comes
# closer than about 1.5 um to a narrow one.
set reach [expr {($count - 1) * $pitch / 2 + $::env(MESH_MIDDLE_WIDTH) / 2 + 1.5 + $::env(MESH_WIDTH) / 2}]
set step [expr {$::env(MESH_M8_PITCH) / 2}]
# A strap's offset is its lower edge: the whole strap stays in the core
for {set index 0} {$::env(MESH_M8_OFFSET) + $index * $step + $::env(MESH_WIDTH) <= $core_top - $core_bottom} {incr index} {
    set offset [expr {$::env(MESH_M8_OFFSET) + $index * $step}]
    set near 0
    foreach middle $middles {
        if {abs($core_bottom + $offset - $middle) < $reach} { set near 1 }
    }
    if {!$near} {
        add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -pitch $core_top -offset $offset \
            -number_of_straps 1 -nets [lindex {VSS VDD} [expr {$index % 2}]]
    }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches keep the via arrays within the kit's cut spacing on V5 to V8.
# A stack from M5 to M8 is cut to five rows: its M6 would else span the M8
# strap's width, over the kit's widest M6 (640 nm), and its V7 rows would
# outrun the M7 that V6 leaves.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(MESH_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, by via stacks from the mesh down to their M5 straps. The
# top's M5 straps stop half a micron short of a partition, so that a strap
# that ends under one of its M5 pins leaves the router room to reach it.
define_pdn_grid -name partitions -macro -cells {tap_engine fading_generator} -grid_over_boundary -halo 0.5
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(MESH_STACK_ROWS)
