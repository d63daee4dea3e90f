# Supply of a macro turned a quarter (TURNED_MACROS), after pdngen
#
# Turned, an SRAM's M4 supply stripes run parallel to the partition's M5
# straps, which then hold about the same offset over every stripe and miss
# one rail or both in most places; its signal pins lie in one row along its
# pin edge, reached only by vias from M5. So the core's M5 straps are cut
# back out of the macro and its halo (TURNED_MACRO_HALO um), pin shapes
# too, and the macro gets M5 straps of its own, laid on every
# TURNED_STRAP_EVERY-th stripe of each rail, placed from its pin shapes as
# placed, and stopped TURNED_STRAP_STOP um short of its pin edge, with a
# column of vias down to each stripe.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::turned_dbu $dbu
set m5 [$tech findLayer M5]
set via [$tech findVia VIA45]
set halo [expr {round($::env(TURNED_MACRO_HALO) * $dbu)}]
set stop [expr {round($::env(TURNED_STRAP_STOP) * $dbu)}]
set every $::env(TURNED_STRAP_EVERY)
# M5 takes only the widths of its width table (0.024, 0.12, ...): the
# straps are 0.12 um, over stripes of 0.096 um
set strap_width [expr {round(0.12 * $dbu)}]
# Cuts 0.384 um apart along each stripe, and none nearer than 0.1 um to a
# strap's end
set via_pitch [expr {round(0.384 * $dbu)}]
set via_end [expr {round(0.1 * $dbu)}]

proc um {value} {
    format %.3f [expr {$value / double($::turned_dbu)}]
}

proc overlaps {box keep} {
    lassign $keep x1 y1 x2 y2
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(TURNED_MACROS)} {
        lappend turned $inst
    }
}
if {![llength $turned]} {
    error "no instance of TURNED_MACROS ($::env(TURNED_MACROS))"
}

foreach inst $turned {
    set name [$inst getName]
    set orient [$inst getOrient]
    # R270 puts the pin edge (the left edge in R0) north, R90 south
    switch $orient {
        R270 { set pin_edge north }
        R90 { set pin_edge south }
        default { error "$name stands $orient, not turned a quarter (R90 or R270)" }
    }
    set box [$inst getBBox]
    set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $keep keep_x1 keep_y1 keep_x2 keep_y2

    # The core's M5 straps and their vias leave the macro and its halo;
    # what lies beyond stays as it was
    set cut 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                    if {$x > $keep_x1 && $x < $keep_x2 && $y > $keep_y1 && $y < $keep_y2} {
                        odb::dbSBox_destroy $sbox
                    }
                    continue
                }
                if {[$sbox getTechLayer] ne $m5 || ![overlaps $sbox $keep]} continue
                set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                set type [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                incr cut
                lassign $shape x1 y1 x2 y2
                if {$y1 < $keep_y1} {
                    odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $keep_y1 $type
                }
                if {$y2 > $keep_y2} {
                    odb::dbSBox_create $swire $m5 $x1 $keep_y2 $x2 $y2 $type
                }
            }
        }
        foreach bpin [[$block findBTerm $net_name] getBPins] {
            foreach pin_box [$bpin getBoxes] {
                if {[$pin_box getTechLayer] ne $m5 || ![overlaps $pin_box $keep]} continue
                set shape [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                odb::dbBox_destroy $pin_box
                lassign $shape x1 y1 x2 y2
                if {$y1 < $keep_y1} {
                    odb::dbBox_create $bpin $m5 $x1 $y1 $x2 $keep_y1
                }
                if {$y2 > $keep_y2} {
                    odb::dbBox_create $bpin $m5 $x1 $keep_y2 $x2 $y2
                }
            }
        }
    }
    puts "Turned macro $name ($orient, pin edge $pin_edge): $cut core straps cut back to its halo\
        ([um $keep_x1] [um $keep_y1] [um $keep_x2] [um $keep_y2])"

    # Own straps on the macro's stripes, the rails' straps interleaved
    foreach net_name {VDD VSS} first [list 0 [expr {$every / 2}]] {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        # Each geometry is a layer and a rectangle, as placed
        set stripes [lsort -integer -index 0 [lmap geometry [[$inst findITerm $net_name] getGeometries] {
            set shape [lindex $geometry 1]
            list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]
        }]]
        set straps 0
        set vias 0
        for {set index $first} {$index < [llength $stripes]} {incr index $every} {
            lassign [lindex $stripes $index] x y1 y2
            if {$pin_edge eq "north"} {
                set y2 [expr {[$box yMax] - $stop}]
            } else {
                set y1 [expr {[$box yMin] + $stop}]
            }
            odb::dbSBox_create $swire $m5 [expr {$x - $strap_width / 2}] $y1 [expr {$x + $strap_width / 2}] $y2 STRIPE
            incr straps
            for {set y [expr {$y1 + $via_end}]} {$y <= $y2 - $via_end} {incr y $via_pitch} {
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr vias
            }
        }
        if {$straps == 0} {
            error "$name: no strap of $net_name"
        }
        puts "Turned macro $name: $net_name $straps straps and $vias vias on [llength $stripes] stripes"
    }
}
