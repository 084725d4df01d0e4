# constraint, macro and supply checks on a placed database (CHECK_DB) in one mode (CHECK_SDC)

source flow/libraries.tcl
read_db $::env(CHECK_DB)
source flow/settings.tcl

set block [ord::get_db_block]
set misses 0

proc miss {text} {
    global misses
    puts "MISS  $text"
    incr misses
}

# constraints that match nothing
# OpenSTA only warns on an empty match, so the warnings are caught from the redirected report.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        miss "constraint: $line"
    }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    set lines [split $unconstrained "\n"]
    miss "[llength $lines] lines of unconstrained endpoints, first: [lindex $lines 0] [lindex $lines 1]"
}

# a buffer or a register at every switching port
source flow/port_buffers.tcl
set bare [lmap bterm [unbuffered_ports] {$bterm getName}]
if {[llength $bare]} {
    miss "[llength $bare] ports meet logic with no buffer or register: [lrange $bare 0 4]"
}

# macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    miss "[llength $macros] macros, expected 10"
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        miss "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            miss "macros $name and [$other getName] overlap"
        }
    }
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr open_supplies
            if {$open_supplies <= 5} {
                miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open_supplies > 5} {
    miss "$open_supplies supply pins in all are not on a supply net"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} result]} {
        miss "power grid $net_name: $result"
    }
}

puts "place checks ($::env(CHECK_SDC)): $misses misses"
if {$misses > 0} {
    exit 1
}
