# Scan chain stitching by location, for the partitions and the top

# Scan flops as {instance x y}, x and y their centre
proc scan_flops {chain_count chain_limit} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "SDFHx*" [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set flop_count [llength $flops]
    if {$flop_count == 0} {
        error "no scan flops to stitch"
    }
    if {$flop_count > $chain_count * $chain_limit} {
        error "$flop_count scan flops exceed $chain_count chains of $chain_limit"
    }
    return $flops
}

# Groups of nearly equal count, in order along x (index 1) or y (index 2)
proc scan_groups {flops chain_count index} {
    set flops [lsort -integer -index $index $flops]
    set flop_count [llength $flops]
    set groups {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $flop_count / $chain_count}]
        set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
        lappend groups [lrange $flops $first $last]
    }
    return $groups
}

# Chain k runs from scan_in[k] through its flops in list order to
# scan_out[k]. SDFH inverts from SI to QN, so the data alternates polarity
# along a chain.
proc connect_scan_chains {chains report_file} {
    set block [ord::get_db_block]
    set report [open $report_file w]
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach entry [lindex $chains $chain] {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
            puts $report "$chain [$inst getName]"
        }

        # The RTL ties scan_out low. The tie and its net go once the port has
        # left them, since the net keeps the port's name and would still
        # drive the port beside the chain in the written netlist.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set ties [lmap iterm [$tied getITerms] { $iterm getInst }]
            if {[llength $ties] > 0 && [lsearch -not -glob [lmap inst $ties { [$inst getMaster] getName }] TIE*] < 0} {
                foreach inst $ties {
                    odb::dbInst_destroy $inst
                }
                odb::dbNet_destroy $tied
            }
        }
        puts "Scan chain $chain: [llength [lindex $chains $chain]] flops"
    }
    close $report
}
