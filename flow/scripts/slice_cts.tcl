# Balance of the top's own tree, and timing repair behind the clock tree

source [file join [file dirname [info script]] slice_clock.tcl]
global top_registers partition_pins

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers of the top, and the partitions' clock pins
set top_registers {}
set partition_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend partition_pins [list [get_pins [$inst getName]/clk] [$master getName]]
    } elseif {[regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]]} {
        # Spare flops: their clock pin is tied, they are no sink
        continue
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL"} {
            lappend top_registers [get_pins [$inst getName]/CLK]
        }
    }
}

# The partitions' mean register arrival is each one's clock pin plus its
# registers' measured arrival behind it, averaged over the five partitions
proc top_lateness {} {
    global top_registers partition_pins
    set partitions [lmap entry $partition_pins { partition_arrival {*}$entry slow }]
    set top [lmap pin $top_registers { clock_arrival $pin slow }]
    expr {[tcl::mathop::+ {*}$top] / [llength $top] - [tcl::mathop::+ {*}$partitions] / [llength $partitions]}
}

puts [format "Top registers: %d, %.1f ps from the partitions' mean register arrival before balancing" \
    [llength $top_registers] [top_lateness]]

# Delay cells between the clock pin and the head of the top's tree. The
# head is fixed with the H-tree and is freed while its input moves.
set head [$block findInst clk_top_head]
lassign [centre [$head getBBox]] head_x head_y
$head setDoNotTouch 0
foreach inst [delay_chain clk_top_delay [[ord::get_db] findMaster $::env(HTREE_DELAY_CELL)] \
    [$head findITerm A] $head_x $head_y top_lateness] {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}
$head setDoNotTouch 1
global_connect

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree stands, so the constraints are read again with
# the tree marked as built
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
