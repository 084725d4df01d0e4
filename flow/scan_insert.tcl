# scan flop swap: every plain flop becomes its scan twin, SE on scan_en, SI open until stitching

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7 has no working scan_replace and no scan flop with Q, so DFFHQN goes to SDFH (and
# DFFLQN to SDFL) by hand. Both give QN = !D in function, so the swap keeps the logic.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
            lappend unscanned "[$inst getName] $master_name"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    set name [$inst getName]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# report
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/scan_insert.txt w]
puts $report "swapped to scan flops: $swapped"
puts $report "sequential cells left unscanned: [llength $unscanned]"
foreach line [lsort $unscanned] {
    puts $report "  $line"
}
close $report
puts "scan insert: $swapped flops swapped, [llength $unscanned] sequential cells left unscanned"

write_db $::env(RESULTS_DIR)/2_2_scan.odb
