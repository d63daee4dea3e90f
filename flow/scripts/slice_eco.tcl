# Functional ECO on the routed slice: each engine's gate hold gains the
# fading gate's term. The patch cells come from synthesis of the changed
# logic (ECO_PATCH_NETLIST); the released cells keep their places and wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_thread_count $::env(NUM_CORES)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
}

# Patch netlist: its cells and, for each, the nets on its pins
set patch_text [read [open $::env(ECO_PATCH_NETLIST)]]
set patch_cells {}
foreach {whole master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);} $patch_text] {
    if {$master in {module input output wire assign}} {
        continue
    }
    set connections {}
    foreach {pin_whole pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        lappend connections $pin [string trim $net]
    }
    lappend patch_cells [list $master $name $connections]
}
if {[regexp {\n\s*assign\s} $patch_text]} {
    error "the patch netlist holds an assign, which the ECO can't place"
}
if {[llength $patch_cells] == 0} {
    error "no cells in $::env(ECO_PATCH_NETLIST)"
}

# Instance lookup by a pattern on the released names, read without the
# database's escapes before brackets
proc find_insts {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

# Nets in the combinational fan-in of a pin, up to the registers
proc fanin_nets {iterm} {
    set seen [dict create]
    set front [list [$iterm getNet]]
    while {[llength $front] > 0} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {$net == "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $net
        set driver [driver_of $net]
        if {$driver == "" || [is_register [$driver getInst]]} {
            continue
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                lappend front [$input getNet]
            }
        }
    }
    return $seen
}

# The fading gate's register; its inverted output is the patch's input
set fading_flops [find_insts {^u_clock_control\.fading_gate_enable\$}]
if {[llength $fading_flops] != 1} {
    error "expected one fading gate enable register, found [llength $fading_flops]"
}
set fading_flop [lindex $fading_flops 0]
set fading_gate_n [[$fading_flop findITerm QN] getNet]
say "fading gate enable, inverted: [$fading_gate_n getName] from [$fading_flop getName]"

# Each engine's hold net: the last net common to the fan-in of its gate
# enable and drain registers whose cone holds the engine's written enables.
# In the released netlist it is active low (the drain's top bit sets when
# it is low); the equivalence checks confirm the patched function.
set anchors {}
for {set engine 0} {$engine < 4} {incr engine} {
    set sinks [concat \
        [find_insts "^u_clock_control\\.engine_gate_enable\\\[$engine\\\]"] \
        [find_insts "^u_clock_control\\.engine_drain\\\[$engine\\\]\\\[\\d\\\]"]]
    if {[llength $sinks] != 6} {
        error "engine $engine: expected 6 gate registers, found [llength $sinks]"
    }
    set written {}
    foreach inst [find_insts {^u_clock_control\.enable_written\[(\d+)\]}] {
        regexp {enable_written\\?\[(\d+)\\?\]} [$inst getName] whole tap
        if {$tap / 4 == $engine} {
            lappend written [[output_net $inst] getName]
        }
    }
    if {[llength $written] != 4} {
        error "engine $engine: expected 4 written enables, found [llength $written]"
    }

    set common ""
    foreach inst $sinks {
        set cone [fanin_nets [$inst findITerm D]]
        if {$common == ""} {
            set common $cone
        } else {
            foreach name [dict keys $common] {
                if {![dict exists $cone $name]} {
                    dict unset common $name
                }
            }
        }
    }

    set candidates {}
    dict for {name net} $common {
        set driver [driver_of $net]
        if {$driver == "" || [is_register [$driver getInst]]} {
            continue
        }
        set cone [dict create]
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                set cone [dict merge $cone [fanin_nets $input]]
            }
        }
        set reaches 0
        foreach enable $written {
            if {[dict exists $cone $enable]} {
                incr reaches
            }
        }
        if {$reaches == 4} {
            lappend candidates $net
        }
    }

    # the last one: no other candidate's driver reads it
    set last {}
    foreach net $candidates {
        set read_by_candidate 0
        foreach other $candidates {
            if {$other == $net} {
                continue
            }
            foreach input [[[driver_of $other] getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] == $net} {
                    set read_by_candidate 1
                }
            }
        }
        if {!$read_by_candidate} {
            lappend last $net
        }
    }
    if {[llength $last] != 1} {
        error "engine $engine: [llength $last] hold nets found ([join [lmap net $last {$net getName}]])"
    }
    set hold_n [lindex $last 0]
    say "engine $engine: hold (active low) [$hold_n getName], driven by [[[driver_of $hold_n] getInst] getName], [expr {[llength [$hold_n getITerms]] - 1}] loads"
    lappend anchors $engine $hold_n
}

# Netlist change: the patch between each hold net and its loads
global_route -start_incremental

set added {}
set touched [list $fading_gate_n]
foreach {engine hold_n} $anchors {
    set loads {}
    foreach iterm [$hold_n getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set patched [odb::dbNet_create $block "eco_engine_hold_$engine"]
    set port_nets [dict create hold_n $hold_n fading_gate_enable_n $fading_gate_n patched_hold_n $patched]
    set inner_nets [dict create]
    foreach cell $patch_cells {
        lassign $cell master_name name connections
        set master [$db findMaster $master_name]
        if {$master == "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master "eco_engine_hold_${engine}_[string trim $name {\\_ }]"]
        foreach {pin net_name} $connections {
            if {[dict exists $port_nets $net_name]} {
                set net [dict get $port_nets $net_name]
            } else {
                if {![dict exists $inner_nets $net_name]} {
                    dict set inner_nets $net_name [odb::dbNet_create $block "eco_engine_hold_${engine}_[string trim $net_name {\\_ }]"]
                }
                set net [dict get $inner_nets $net_name]
            }
            [$inst findITerm $pin] connect $net
        }
        lappend added $inst
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $patched
    }
    lappend touched $hold_n $patched
    say "engine $engine: [llength $loads] loads moved from [$hold_n getName] to [$patched getName]"
}

# Placement: each new cell at the middle of the cells on its hold nets
# (the fading gate's net spans the die, so it is left out), legalized
# with every released cell held in place. Fillers near the spot give way
# and come back once the new cells stand.
set status [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }
}
set core [$block getCoreArea]
set site_height [[lindex [$block getRows] 0] getSite]
set row_height [$site_height getHeight]
set removed_fillers 0
foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL" || $net == $fading_gate_n} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] != $inst && [[[$other getInst] getMaster] getType] == "CORE"} {
                set box [[$other getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # fill cells within 2 um and two rows of the spot
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach filler [$block getInsts] {
        if {[[$filler getMaster] getName] ni $::env(FILL_CELLS)} {
            continue
        }
        set box [$filler getBBox]
        if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach &&
            [$box yMax] > $y - 2 * $row_height && [$box yMin] < $y + 2 * $row_height} {
            dict unset status [$filler getName]
            odb::dbInst_destroy $filler
            incr removed_fillers
        }
    }
}
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

set moved 0
foreach inst $added {
    set box [$inst getBBox]
    say "added [$inst getName] ([[$inst getMaster] getName]) at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] um"
}
say "fillers taken out near the new cells and put back by filler placement: $removed_fillers taken out"

# Routing: the touched nets lose their wires and are routed again
foreach net $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
foreach net $touched {
    say "rerouted [$net getName]"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report
