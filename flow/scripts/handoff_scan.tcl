# Scan chains traced through a final layout, from each scan_in port to its
# scan_out port, for the hand-off

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# The next chain element behind a net: a scan flop's SI, a partition's
# scan_in pin or a scan_out port. Buffers and inverters on the way (hold
# repair, port buffers) are passed, and functional loads are left aside.
proc next_element {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match "SDFH*" $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
                lappend found [list partition $iterm $inverted]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ [string match "INV*" $master]}]]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan trace: [llength $found] chain elements behind net [$net getName]"
    }
    return [lindex $found 0]
}

# Chain lengths of the partitions, from their own traces
set partition_lengths {}
foreach {design file} [expr {[info exists ::env(HANDOFF_PARTITION_CHAINS)] ? $::env(HANDOFF_PARTITION_CHAINS) : {}}] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+): scan_in\[\d+\] .* (\d+) flops} $line -> chain length]} {
            dict set partition_lengths $design $chain $length
        }
    }
    close $channel
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} continue
    $bterm getName
}]]
set summary {}
set order {}
foreach port $ports {
    regexp {\[(\d+)\]} $port -> index
    set net [[$block findBTerm $port] getNet]
    set flops 0
    set inversions 0
    set parts {}
    while 1 {
        lassign [next_element $net] kind object inverted
        set inversions [expr {$inversions + $inverted}]
        if {$kind eq "port"} {
            set end $object
            break
        } elseif {$kind eq "flop"} {
            incr flops
            incr inversions
            lappend order "$index [$object getName]"
            set net [[$object findITerm QN] getNet]
        } else {
            set inst [$object getInst]
            set design [[$inst getMaster] getName]
            set pin [[$object getMTerm] getName]
            regexp {\[(\d+)\]} $pin -> inner
            if {![dict exists $partition_lengths $design $inner]} {
                error "scan trace: no chain length for $design chain $inner"
            }
            set length [dict get $partition_lengths $design $inner]
            incr flops $length
            incr inversions $length
            lappend parts "[$inst getName] chain $inner"
            lappend order "$index [$inst getName] chain $inner ($length flops)"
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        }
    }
    set through [expr {[llength $parts] ? " through [join $parts {, }]" : ""}]
    lappend summary [format "chain %d: %s to %s%s, %d flops, %s" $index $port $end $through $flops \
        [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# Scan chains of [$block getName], traced through the final layout"
puts $channel [join $summary "\n"]
puts $channel ""
puts $channel "# Order from scan_in: chain and element"
puts $channel [join $order "\n"]
close $channel

set lengths [lmap line $summary { regexp {, (\d+) flops} $line -> length; set length }]
puts "Scan chains of [$block getName]: [llength $summary], from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
