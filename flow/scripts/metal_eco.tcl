# Metal-only ECO: a patch of spare-cell gates wired into a routed database
# (floorplan document, section Spare cells; runs record Spare cells and
# metal-only ECO)
#
# ECO_START names the released routed stage in RESULTS_DIR, ECO_PATCH the
# patch. The patch gives, for each changed register pin, the gates that
# make its new function from the net now on the pin and from named signals,
# in the spare functions alone (inv, buf, nand2, nor2, aoi22, oai22, xor2):
#
#     signal reset {top_rst_n$_DFF_P_} QN      ;# a register pin's net
#     pin {u_ingress.select_written[2]$_SDFFE_PP0P_} D {
#         gate nor nor2 {A pin B reset}         ;# pin: the net now on the pin
#         gate inv inv {A nor}                  ;# the last gate drives the pin
#     }
#
# Each gate takes the nearest free spare of its function within
# ECO_REACH_UM of the register, and the stage stops when there is none.
# The spare's inputs leave their tie net, and a signal reaches each gate on
# the net of its buffer tree nearest the gate. No cell is added, removed or
# moved, fill included.
#
# Routing: every net that the patch leaves as it was keeps its wires. In
# this session each such net is made special, with its shapes copied as
# special wires, so that the routers take them as fixed; only the changed
# nets, whose old wires are taken out, are routed; then the copies go and
# the nets are regular again. The result is RESULTS_DIR/6_1_fill.odb, for
# the flow's final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_thread_count $::env(NUM_CORES)

global eco_block eco_signals eco_pins eco_gates eco_report
set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_report [open $::env(ECO_REPORT) w]

proc say {text} {
    puts $text
    puts $::eco_report $text
}

# Spare functions: the master's name, its inputs and its output
set eco_functions {
    inv {INVx A Y} buf {BUFx A Y} nand2 {NAND2x {A B} Y} nor2 {NOR2x {A B} Y}
    aoi22 {AOI22x {A1 A2 B1 B2} Y} oai22 {OAI22x {A1 A2 B1 B2} Y} xor2 {XOR2x {A B} Y}
}

proc unescaped {name} {
    return [string map {\\ {}} $name]
}

proc find_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    foreach candidate [$::eco_block getInsts] {
        if {[unescaped [$candidate getName]] eq $name} {
            return $candidate
        }
    }
    error "metal ECO: no instance $name"
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The patch, read in an interpreter of its own with three commands
set eco_signals [dict create]
set eco_pins {}
proc eco_signal {name register pin} {
    dict set ::eco_signals $name [list $register $pin]
}
proc eco_pin {register pin body} {
    set ::eco_gates {}
    set reader [interp create -safe]
    $reader alias gate eco_gate
    $reader eval $body
    interp delete $reader
    lappend ::eco_pins [list $register $pin $::eco_gates]
}
proc eco_gate {label function connections} {
    if {![dict exists $::eco_functions $function]} {
        error "metal ECO: gate $label is a $function, which no spare cell gives\
            (spare functions: [join [dict keys $::eco_functions] {, }])"
    }
    lappend ::eco_gates [list $label $function $connections]
}
set patch_channel [open $::env(ECO_PATCH)]
set patch_text [read $patch_channel]
close $patch_channel
set reader [interp create -safe]
$reader alias signal eco_signal
$reader alias pin eco_pin
$reader eval $patch_text
interp delete $reader
if {![llength $eco_pins]} {
    error "metal ECO: the patch $::env(ECO_PATCH) changes no pin"
}

# A signal's nets: the pin's own and those that buffers repeat it on
proc signal_nets {name} {
    lassign [dict get $::eco_signals $name] register pin
    set net [[[find_inst $register] findITerm $pin] getNet]
    set nets {}
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
                lappend front [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# The net of a list whose nearest pin is nearest a place
proc nearest_net {nets place} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set d [distance [centre [[$iterm getInst] getBBox]] $place]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    return $best
}

# Free spares by function
set free [dict create]
foreach inst [$eco_block getInsts] {
    if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> function]} {
        dict lappend free $function $inst
    }
}

set reach [expr {round($::env(ECO_REACH_UM) * $eco_dbu)}]
set touched [dict create]
set changed_count 0
say "Metal-only ECO of [$eco_block getName] from $::env(ECO_START), patch [file tail $::env(ECO_PATCH)]"
foreach entry $eco_pins {
    lassign $entry register_name pin_name gates
    set register [find_inst $register_name]
    set register_place [centre [$register getBBox]]
    set register_pin [$register findITerm $pin_name]
    set old_net [$register_pin getNet]
    dict set touched [$old_net getName] $old_net
    set outputs [dict create pin $old_net]
    set last ""
    foreach gate $gates {
        lassign $gate label function connections
        # The nearest free spare of the function
        set best ""
        foreach spare [expr {[dict exists $free $function] ? [dict get $free $function] : {}}] {
            set d [distance [centre [$spare getBBox]] $register_place]
            if {$best eq "" || $d < $best_distance} {
                set best $spare
                set best_distance $d
            }
        }
        if {$best eq "" || $best_distance > $reach} {
            error "metal ECO: no free spare $function within $::env(ECO_REACH_UM) um of $register_name for gate $label"
        }
        dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
        set spare_place [centre [$best getBBox]]
        lassign [dict get $eco_functions $function] master_prefix inputs output

        # Off its tie net, onto the patch's nets
        $best setDoNotTouch 0
        foreach {spare_pin source} $connections {
            if {$spare_pin ni $inputs} {
                error "metal ECO: gate $label ($function) has no input $spare_pin"
            }
            if {[dict exists $outputs $source]} {
                set net [dict get $outputs $source]
            } elseif {[dict exists $eco_signals $source]} {
                set net [nearest_net [signal_nets $source] $spare_place]
            } else {
                error "metal ECO: gate $label reads $source, which is no signal, earlier gate or pin"
            }
            set iterm [$best findITerm $spare_pin]
            set tie [$iterm getNet]
            if {$tie ne "NULL"} {
                $tie setDoNotTouch 0
                $iterm disconnect
                dict set touched [$tie getName] $tie
            }
            $iterm connect $net
            dict set touched [$net getName] $net
        }
        set out_net [odb::dbNet_create $eco_block "eco_[$best getName]"]
        [$best findITerm $output] connect $out_net
        dict set touched [$out_net getName] $out_net
        dict set outputs $label $out_net
        set last $out_net
        say [format "  %-44s gate %-4s %-6s spare %-18s %6.2f um from the register" \
            "$register_name/$pin_name" $label $function [$best getName] [expr {$best_distance / double($eco_dbu)}]]
        $best setDoNotTouch 1
    }
    $register_pin disconnect
    $register_pin connect $last
    incr changed_count
}
foreach net [dict values $touched] {
    if {[string match "spare_*_low" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
say "Pins changed: $changed_count; nets changed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    say "  changed net $name"
}

# The changed nets lose their wires; every other routed net is held as a
# special net with its shapes copied
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$eco_block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    lappend held $net
}
say "Nets held with their wires: [llength $held]"

global_route -congestion_report_file $::env(REPORTS_DIR)/metal_eco_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$route_args

# The held nets are regular again, with their own wires alone
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        error "metal ECO: [$net getName] has no wires after routing"
    }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log]
say "Antenna violations on the routed nets: $antennas"
if {$antennas > 0} {
    error "metal ECO: $antennas antenna violations; a diode would change the base layers"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $eco_report
