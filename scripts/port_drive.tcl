# port buffers of the final database (STA_DB): each output port is driven by a buffer that
# drives nothing else, and each input port meets only buffers and registers

source scripts/own_corner.tcl

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

run_checks "port drive" {
    read_database
    note "database $database"

    set outputs 0
    set inputs 0
    set shared {}
    set unbuffered {}
    set logic {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in {core_clk fabric_clk}} {
            continue
        }

        # outputs
        if {[$bterm getIoType] eq "OUTPUT"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "output $name has no driver"
            }
            set master [[$driver getInst] getMaster]
            if {[string match TIE* [$master getName]]} {
                continue
            }
            incr outputs
            if {![is_buffer $master]} {
                lappend unbuffered $name
            } elseif {[llength [$net getITerms]] > 1} {
                lappend shared $name
            }
            continue
        }

        # inputs
        incr inputs
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ![is_buffer $master] && ![$master isSequential]} {
                lappend logic $name
                break
            }
        }
    }

    verdict [expr {$outputs > 0 && ![llength $unbuffered]}] \
        "outputs driven by a buffer: [expr {$outputs - [llength $unbuffered]}] of $outputs[expr {[llength $unbuffered] ? ", not: [join $unbuffered { }]" : ""}]"
    verdict [expr {![llength $shared]}] \
        "output buffers that drive only their port: [expr {$outputs - [llength $unbuffered] - [llength $shared]}] of [expr {$outputs - [llength $unbuffered]}][expr {[llength $shared] ? ", also driving logic: [join $shared { }]" : ""}]"
    verdict [expr {$inputs > 0 && ![llength $logic]}] \
        "inputs that meet only buffers and registers: [expr {$inputs - [llength $logic]}] of $inputs[expr {[llength $logic] ? ", meeting logic: [join $logic { }]" : ""}]"
}
