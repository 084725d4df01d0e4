# scan order by clock leaf
# The chains were stitched by location before the tree existed, so they cross from one clock
# leaf to another every few flops, and a crossing onto a later leaf needs hold delay. Once the
# tree is built, each chain keeps its flops but takes them leaf by leaf, in the order in which
# the leaves first appear along the chain. The first and last flops stay where they are, so the
# scan ports keep their nets and no chain ends on a synchronizer's first stage.

proc read_scan_chains {path} {
    set chains {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
            lappend chains [list $index $clock $length {}]
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            set chain [lindex $chains end]
            lset chain 3 [concat [lindex $chain 3] [list $name]]
            lset chains end $chain
        }
    }
    close $channel
    return $chains
}

proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
}

proc leaf_order {insts} {
    set groups {}
    foreach inst [lrange $insts 1 end-1] {
        dict lappend groups [clock_leaf $inst] $inst
    }
    set order [list [lindex $insts 0]]
    dict for {leaf members} $groups {
        lappend order {*}$members
    }
    lappend order [lindex $insts end]
    return $order
}

# Buffers that drove only the old SI connection are left without a load and go.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} {
            return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return
        }
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc chain_crossings {insts} {
    set count 0
    foreach previous [lrange $insts 0 end-1] inst [lrange $insts 1 end] {
        if {[clock_leaf $previous] ne [clock_leaf $inst]} {
            incr count
        }
    }
    return $count
}

proc order_scan_chains {source target} {
    set block [ord::get_db_block]
    set chains [read_scan_chains $source]
    set report [open $target w]
    foreach chain $chains {
        lassign $chain index clock length names
        set insts [lmap name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "scan order: no flop $name in chain $index"
            }
            set inst
        }]
        if {[llength $insts] != $length} {
            error "scan order: chain $index lists [llength $insts] flops under a length of $length"
        }
        set before [chain_crossings $insts]
        set order [leaf_order $insts]
        foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
            set scan_input [$inst findITerm SI]
            set source [[$previous findITerm QN] getNet]
            set old [$scan_input getNet]
            if {$old eq $source} {
                continue
            }
            $scan_input disconnect
            $scan_input connect $source
            remove_unloaded $old
        }
        puts "scan chain $index: $length flops, leaf crossings $before before and [chain_crossings $order] after"
        puts $report "chain $index clock $clock length $length"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
    }
    close $report
}
