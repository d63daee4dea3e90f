# Spare cells: clusters of kit gates and a flip-flop for metal-only changes,
# added after global placement (floorplan document, section Spare cells)
#
# A cluster holds two INV, one BUF, two NAND2, two NOR2, two AOI22 (with an
# INV, a mux), one OAI22, one XOR2 and one flip-flop, all RVT at the sizes
# the flow allows, and one tie cell that holds every spare input low. The
# outputs are left unconnected. The gates and the tie cell are kept from
# sizing, buffering and removal; the flip-flop is left free, since a kept
# flop stops the tree builder, and its clock pin is tied, so that it is no
# sink of the tree.
#
# The count comes from area: SPARE_SHARE percent of the standard-cell area
# at global placement, in whole clusters. The clusters stand on a staggered
# grid whose pitch is the largest that gives that count, over the rows that
# are free of macros and halos (SPARE_MACRO_KEEPOUT um from any macro or
# partition), SPARE_EDGE_KEEPOUT um from the core's edges, where the pins
# are, and SPARE_CLOCK_KEEPOUT um either side of the clock pin's column,
# which the tree's trunk takes. Where SPARE_GROUPS names region groups, the
# clusters stand inside those regions and join the group of theirs, since
# the placer keeps any other cell out of a region.

# The flow sources a hook inside a procedure: the variables that the
# procedures below read are global
global spare_row_pieces spare_block spare_dbu spare_core spare_suffix spare_row_height spare_site_width \
    spare_cluster_width spare_areas spare_edge spare_macro spare_clock spare_macro_boxes spare_clock_x
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

set spare_suffix _ASAP7_75t_R
# Two rows a cluster: {function master} in order along each row
set spare_rows {
    {{flop DFFHQNx1} {xor2 XOR2x1} {aoi22 AOI22x1} {aoi22 AOI22x1}}
    {{oai22 OAI22x1} {nand2 NAND2x1} {nand2 NAND2x1} {nor2 NOR2x1} {nor2 NOR2x1}
     {inv INVx1} {inv INVx1} {buf BUFx2} {tie TIELOx1}}
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name$::spare_suffix]
    if {$master eq "NULL"} {
        error "spare cells: no master $name$::spare_suffix"
    }
    return $master
}

proc spare_um {value} {
    return [expr {round($value * $::spare_dbu)}]
}

# Cluster size and area
set spare_cluster_area 0
set spare_cluster_width 0
foreach row $spare_rows {
    set width 0
    foreach cell $row {
        set master [spare_master [lindex $cell 1]]
        set width [expr {$width + [$master getWidth]}]
        set spare_cluster_area [expr {$spare_cluster_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set spare_cluster_width [expr {max($spare_cluster_width, $width)}]
}
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
# Room for a free site between neighbours and two more at each end
set spare_cluster_width [expr {$spare_cluster_width + 12 * $spare_site_width}]

# Standard-cell area now
set spare_cell_area 0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set spare_cell_area [expr {$spare_cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set spare_count [expr {int(ceil($::env(SPARE_SHARE) / 100.0 * $spare_cell_area / $spare_cluster_area))}]

# Areas that clusters may stand in: the core, or the named groups' regions
set spare_areas {}
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
    foreach name $::env(SPARE_GROUPS) {
        set group [$spare_block findGroup $name]
        if {$group eq "NULL"} {
            error "spare cells: no group $name"
        }
        set region [$group getRegion]
        foreach box [$region getBoundaries] {
            lappend spare_areas [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
} else {
    lappend spare_areas [list "" [$spare_core xMin] [$spare_core yMin] [$spare_core xMax] [$spare_core yMax]]
}

set spare_edge [spare_um $::env(SPARE_EDGE_KEEPOUT)]
set spare_macro [spare_um $::env(SPARE_MACRO_KEEPOUT)]
set spare_clock [spare_um $::env(SPARE_CLOCK_KEEPOUT)]
set spare_macro_boxes {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set spare_clock_x {}
set clock_term [$spare_block findBTerm $::env(SPARE_CLOCK_PIN)]
if {$clock_term ne "NULL"} {
    set box [$clock_term getBBox]
    set spare_clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Row pieces by their lower edge
set spare_row_pieces [dict create]
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    dict lappend spare_row_pieces [$box yMin] [list [$box xMin] [$box xMax] $row]
}

# The row piece that holds [x1, x2] with its lower edge nearest y, and
# the piece above it holding the same span; returns {row upper_row} or {}
proc spare_piece {x1 x2 y} {
    if {![dict exists $::spare_row_pieces $y]} {
        return ""
    }
    foreach piece [dict get $::spare_row_pieces $y] {
        lassign $piece px1 px2 row
        if {$px1 <= $x1 && $px2 >= $x2} {
            return $row
        }
    }
    return ""
}

proc spare_rows_at {x1 x2 y} {
    set base [[lindex [$::spare_block getRows] 0] getBBox]
    set index [expr {round(double($y - [$base yMin]) / $::spare_row_height)}]
    foreach step {0 -1 1 -2 2} {
        set row_y [expr {[$base yMin] + ($index + $step) * $::spare_row_height}]
        set row [spare_piece $x1 $x2 $row_y]
        set upper [spare_piece $x1 $x2 [expr {$row_y + $::spare_row_height}]]
        if {$row ne "" && $upper ne ""} {
            return [list $row $upper]
        }
    }
    return {}
}

proc spare_free {area x y} {
    lassign $area name ax1 ay1 ax2 ay2
    set x1 [expr {$x - $::spare_cluster_width / 2}]
    set x2 [expr {$x + $::spare_cluster_width / 2}]
    set y1 [expr {$y - $::spare_row_height}]
    set y2 [expr {$y + $::spare_row_height}]
    if {$x1 < $ax1 || $x2 > $ax2 || $y1 < $ay1 || $y2 > $ay2} {
        return 0
    }
    set core $::spare_core
    if {$x1 - [$core xMin] < $::spare_edge || [$core xMax] - $x2 < $::spare_edge
        || $y1 - [$core yMin] < $::spare_edge || [$core yMax] - $y2 < $::spare_edge} {
        return 0
    }
    foreach box $::spare_macro_boxes {
        lassign $box mx1 my1 mx2 my2
        if {$x2 > $mx1 - $::spare_macro && $x1 < $mx2 + $::spare_macro
            && $y2 > $my1 - $::spare_macro && $y1 < $my2 + $::spare_macro} {
            return 0
        }
    }
    if {$::spare_clock_x ne "" && abs($x - $::spare_clock_x) < $::spare_clock + $::spare_cluster_width / 2} {
        return 0
    }
    return [expr {[llength [spare_rows_at $x1 $x2 [expr {$y - $::spare_row_height / 2}]]] > 0}]
}

# Candidate places on a staggered grid of the given pitch
proc spare_places {pitch} {
    set places {}
    foreach area $::spare_areas {
        lassign $area name ax1 ay1 ax2 ay2
        set rows [expr {int(($ay2 - $ay1) / $pitch)}]
        set columns [expr {int(($ax2 - $ax1) / $pitch) + 1}]
        for {set j 0} {$j < $rows} {incr j} {
            set y [expr {$ay1 + round(($j + 0.5) * $pitch)}]
            for {set i 0} {$i < $columns} {incr i} {
                set x [expr {$ax1 + round(($i + 0.5 + 0.5 * ($j % 2)) * $pitch)}]
                if {[spare_free $area $x $y]} {
                    lappend places [list $name $x $y]
                }
            }
        }
    }
    return $places
}

# The largest pitch that gives spare_count places, from the pitch of an
# even spread over the whole area down in steps of 2%
set spare_area_sum 0.0
foreach area $spare_areas {
    lassign $area name ax1 ay1 ax2 ay2
    set spare_area_sum [expr {$spare_area_sum + double($ax2 - $ax1) * ($ay2 - $ay1)}]
}
set spare_pitch [expr {round(sqrt($spare_area_sum / $spare_count))}]
set spare_candidates [spare_places $spare_pitch]
while {[llength $spare_candidates] < $spare_count} {
    set spare_pitch [expr {round($spare_pitch * 0.98)}]
    if {$spare_pitch < [spare_um 3.0]} {
        error "spare cells: no room for $spare_count clusters"
    }
    set spare_candidates [spare_places $spare_pitch]
}
# Evenly spread over the candidates where the grid gives more
set spare_chosen {}
set candidate_count [llength $spare_candidates]
for {set k 0} {$k < $spare_count} {incr k} {
    lappend spare_chosen [lindex $spare_candidates [expr {int(($k + 0.5) * $candidate_count / $spare_count)}]]
}

# Clusters: cells side by side in two rows, a free site apart, placed for
# the detailed placer to legalize; the tie net (PREFIX_low, since a netlist
# reader takes a net and a cell of one name for a clash) joins every spare
# input
set spare_names {}
for {set k 0} {$k < $spare_count} {incr k} {
    lassign [lindex $spare_chosen $k] group_name x y
    set prefix [format "spare_%02d" $k]
    set x1 [expr {$x - $spare_cluster_width / 2 + 6 * $spare_site_width}]
    set rows [spare_rows_at $x1 [expr {$x1 + $spare_cluster_width}] [expr {$y - $spare_row_height / 2}]]
    set tie_net [odb::dbNet_create $spare_block ${prefix}_low]
    set counts [dict create]
    set cells {}
    foreach row_cells $spare_rows row $rows {
        set row_box [$row getBBox]
        set cell_x [expr {[$row_box xMin] + $spare_site_width * round(($x1 - [$row_box xMin]) / double($spare_site_width))}]
        foreach cell $row_cells {
            lassign $cell function name
            dict incr counts $function
            set master [spare_master $name]
            set inst_name [expr {$function eq "tie" ? "${prefix}_tie" : "${prefix}_${function}_[dict get $counts $function]"}]
            set inst [odb::dbInst_create $spare_block $master $inst_name]
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x [$row_box yMin]
            $inst setPlacementStatus PLACED
            set cell_x [expr {$cell_x + [$master getWidth] + $spare_site_width}]
            lappend cells [list $inst $function]
        }
    }
    foreach entry $cells {
        lassign $entry inst function
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$function eq "tie"} {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        if {$function ne "flop"} {
            $inst setDoNotTouch 1
        }
        if {$group_name ne ""} {
            [$spare_block findGroup $group_name] addInst $inst
        }
        lappend spare_names [$inst getName]
    }
    $tie_net setDoNotTouch 1
    puts [format "Spare cluster %s at (%.2f %.2f)%s" $prefix [expr {$x / double($spare_dbu)}] \
        [expr {$y / double($spare_dbu)}] [expr {$group_name eq "" ? "" : " in group $group_name"}]]
}
# The spares' supply pins on the rails, as the floorplan's cells are
global_connect

puts [format "Spare cells: %d clusters of %.3f um2, %d cells, %.2f%% of %.1f um2 of standard cells at global placement (pitch %.1f um)" \
    $spare_count [expr {$spare_cluster_area / $spare_dbu / $spare_dbu}] [llength $spare_names] \
    [expr {100.0 * $spare_count * $spare_cluster_area / $spare_cell_area}] \
    [expr {$spare_cell_area / $spare_dbu / $spare_dbu}] [expr {$spare_pitch / double($spare_dbu)}]]
