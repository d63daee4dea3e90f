# Power grid of the slice

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# Top's rows, and the M8 and M9 mesh that the bumps feed (widths and
# pitches from the top-level floorplan, Power)
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
foreach layer {M8 M9} {
    set pitch $::env(MESH_${layer}_PITCH)
    add_pdn_stripe -grid core -layer $layer -width $::env(MESH_WIDTH) -spacing [expr {$pitch / 2 - $::env(MESH_WIDTH)}] \
        -pitch $pitch -offset $::env(MESH_${layer}_OFFSET)
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches keep the via arrays within the kit's cut spacing on V5 to V8.
# A stack from M5 to M8 is cut to five rows: its M6 would else span the M8
# strap's width, over the kit's widest M6 (640 nm), and its V7 rows would
# outrun the M7 that V6 leaves.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(MESH_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, by via stacks from their own M8 straps down to their M5
# straps. The top's M5 straps stop half a micron short of a partition, so
# that a strap that ends under one of its M5 pins leaves the router room to
# reach it. Sign-off draws a partition's current out of the middle of its
# pins, so narrow straps of both rails cross that middle, a little over 1 um
# apart (the deck's M8 spacing beside any edge over 1 um long), and the
# mesh's 2 um straps go on from there every 6 um in both directions.
foreach cell {tap_engine fading_generator} {
    set master [[ord::get_db] findMaster $cell]
    set height [expr {[$master getHeight] / double([[ord::get_db_block] getDefUnits])}]
    set middle [expr {$height / 2}]
    define_pdn_grid -name $cell -macro -cells $cell -grid_over_boundary -halo 0.5

    set pitch [expr {$::env(MESH_MIDDLE_WIDTH) + $::env(MESH_MIDDLE_GAP)}]
    set count $::env(MESH_MIDDLE_STRAPS)
    set first [expr {$middle - ($count - 1) * $pitch / 2}]
    for {set index 0} {$index < $count} {incr index} {
        add_pdn_stripe -grid $cell -layer M8 -width $::env(MESH_MIDDLE_WIDTH) -pitch $height \
            -offset [expr {$first + $index * $pitch}] -number_of_straps 1 -nets [lindex {VDD VSS} [expr {$index % 2}]]
    }

    # pdngen drops a 2 um strap that comes closer than about 1.5 um to a
    # narrow one, so the mesh's straps keep that distance from the middle rows
    set reach [expr {($count - 1) * $pitch / 2 + $::env(MESH_MIDDLE_WIDTH) / 2 + 1.5 + $::env(MESH_WIDTH) / 2}]
    foreach side {-1 1} {
        set index 0
        for {set offset [expr {$middle + $side * $reach}]} \
            {$offset - $::env(MESH_WIDTH) / 2 > 1.0 && $offset + $::env(MESH_WIDTH) / 2 < $height - 1.0} \
            {set offset [expr {$offset + $side * $::env(MESH_M8_PITCH) / 2}]} {
            set net [lindex {VDD VSS} [expr {($index + ($side > 0 ? $count : $count - 1)) % 2}]]
            add_pdn_stripe -grid $cell -layer M8 -width $::env(MESH_WIDTH) -pitch $height -offset $offset -number_of_straps 1 -nets $net
            incr index
        }
    }

    add_pdn_connect -grid $cell -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(MESH_STACK_ROWS)
    add_pdn_connect -grid $cell -layers {M8 M9} -cut_pitch {0.114 0.114}
}
