# Pin sides, from the patterns in PIN_WEST, PIN_EAST, PIN_NORTH and PIN_SOUTH,
# and PIN_NORTH_EXTRA for a second range of the north edge

set block [ord::get_db_block]
set die [$block getDieArea]

set sides {west left PIN_WEST east right PIN_EAST north top PIN_NORTH north top PIN_NORTH_EXTRA south bottom PIN_SOUTH}
set placed {}
foreach {side region variable} $sides {
    set names {}
    if {[info exists ::env($variable)]} {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] ne "SIGNAL" || $name eq $::env(PIN_CLOCK)} continue
            foreach pattern $::env($variable) {
                if {[string match $pattern $name]} {
                    lappend names $name
                    break
                }
            }
        }
    }
    foreach name $names {
        if {[dict exists $placed $name]} {
            error "port $name is on both the [dict get $placed $name] and the $side side"
        }
        dict set placed $name $side
    }
    # PIN_<SIDE>_RANGE (um along the edge) keeps pins clear of macros at that edge
    set span *
    if {[info exists ::env(${variable}_RANGE)]} {
        set span [join $::env(${variable}_RANGE) -]
    }
    if {[llength $names]} {
        set_io_pin_constraint -pin_names $names -region $region:$span
    }
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "SIGNAL" && $name ne $::env(PIN_CLOCK) && ![dict exists $placed $name]} {
        error "port $name has no side"
    }
}

# Clock pin in the middle of its side, where the top's tree meets it
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
if {$::env(PIN_CLOCK_SIDE) eq "south"} {
    set edge [expr {[$die yMin] / double([$block getDbUnitsPerMicron])}]
} else {
    set edge [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
}
place_pin -pin_name $::env(PIN_CLOCK) -layer $::env(IO_PLACER_V) -location [list $middle $edge] -force_to_die_boundary
