# Stand-alone SDC of one mode at one corner, with the port budgets
# resolved to numbers on the final layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Worst setup and hold slack of each port's paths
proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name eq "clk"} continue
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1]
            if {[llength $paths]} {
                dict set slacks $name $side [get_property [lindex $paths 0] slack]
            }
        }
    }
    return $slacks
}

# Check of a written file: every port slack as with the budgets' own
# reference pin, or less by at most the output paths' reconvergence credit
if {$::env(HANDOFF_STEP) eq "check"} {
    read_sdc $::env(HANDOFF_SDC_OUT)
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set channel [open $::env(HANDOFF_WORK)/slacks.txt]
    set expected [read $channel]
    close $channel
    set actual [port_slacks]
    set worst_gain 0.0
    set worst_loss 0.0
    set worst {max inf min inf}
    set compared 0
    dict for {name sides} $expected {
        dict for {side slack} $sides {
            if {![dict exists $actual $name $side]} {
                error "handoff SDC: $name has no $side path with the written file"
            }
            set now [dict get $actual $name $side]
            set change [expr {$now - $slack}]
            set worst_gain [expr {max($worst_gain, $change)}]
            set worst_loss [expr {min($worst_loss, $change)}]
            dict set worst $side [expr {min([dict get $worst $side], $now)}]
            incr compared
        }
    }
    puts [format "Checked %s: %d port slacks, at most %+.3f ps better and %+.3f ps worse than with the reference pin;\
        worst port setup %.1f ps, hold %.1f ps" [file tail $::env(HANDOFF_SDC_OUT)] $compared $worst_gain $worst_loss \
        [dict get $worst max] [dict get $worst min]]
    if {$worst_gain > 0.01} {
        error "handoff SDC [file tail $::env(HANDOFF_SDC_OUT)] is optimistic by $worst_gain ps"
    }
    exit
}

set corner $::env(CORNERS)
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC_OUT)

# The mode's own constraints, behind the built tree, so that the port
# budgets take the register nearest the mean arrival as reference pin.
# The parasitics are read again because a load set after them is timed
# wrongly until then.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set mean [mean_clock_arrival clk]
set slacks [port_slacks]

# Early and late clock arrival of a reference register
proc reference_arrival {name} {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $name]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $name"
    }
    return [list $early $late]
}

# The constraints as the timer holds them, each port budget counted from
# the reference register's clock: its late arrival for input setup and
# output hold, its early arrival for input hold and output setup
set written $::env(HANDOFF_WORK)/written.sdc
write_sdc -no_timestamp $written
set source [open $written]
set lines [split [read $source] "\n"]
close $source

set pattern {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set resolved {}
set budgets {}
set references {}
foreach line $lines {
    if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} continue
    if {[regexp $pattern $line -> command kind delay options reference ports]} {
        if {![dict exists $references $reference]} {
            dict set references $reference [reference_arrival $reference]
        }
        lassign [dict get $references $reference] early late
        # A line with neither -max nor -min holds both
        set sides [lmap side {max min} { if {![regexp "(^| )-${side}( |\$)" $options]} continue; set side }]
        if {![llength $sides]} {
            set sides {max min}
            set options "$options -SIDE"
        }
        foreach side $sides {
            set offset [expr {($kind eq "input") == ($side eq "max") ? $late : $early}]
            set value [expr {$kind eq "input" ? $delay + $offset : $delay - $offset}]
            set line [format "%s %.3f %s %s" $command $value [string map [list -SIDE -$side] $options] $ports]
            if {[regexp {get_ports \{(feed_|cfg_|gain_|result_|frame_)} $ports]} {
                lappend budgets $line
            }
            lappend resolved $line
        }
        continue
    } elseif {[string match "*-reference_pin*" $line]} {
        error "unresolved reference pin: $line"
    }
    lappend resolved $line
}

set commit [exec git -C $::env(PROJECT_DIR) describe --always --dirty]
set header [list \
    "# [current_design], mode $mode, corner $corner (ps, fF)" \
    "# Port budgets resolved on the final layout of $::env(DESIGN_NICKNAME), commit $commit" \
    [format "# Mean register clock arrival %.3f ps" $mean]]
dict for {reference arrival} $references {
    lappend header [format "# Reference register %s, clock at %.3f (early) to %.3f (late) ps" $reference {*}$arrival]
}

set channel [open $output w]
puts $channel [join [concat $header $resolved] "\n"]
close $channel

if {[info exists ::env(HANDOFF_BUDGETS_OUT)] && $::env(HANDOFF_BUDGETS_OUT) ne ""} {
    set channel [open $::env(HANDOFF_BUDGETS_OUT) w]
    puts $channel [join [concat $header \
        [list "# Port budgets of the partition's links, against clock clk at its clk pin"] $budgets] "\n"]
    close $channel
}

set channel [open $::env(HANDOFF_WORK)/slacks.txt w]
puts $channel $slacks
close $channel
puts [format "Resolved %s %s %s: mean %.3f ps, %d reference pins, %d budget lines" \
    [current_design] $mode $corner $mean [dict size $references] [llength $budgets]]
