# CONSTRAINTS
# Any warning while the SDC is read stops the stage: a pattern that matches
# nothing or a misspelled port would otherwise drop its constraint quietly.
proc read_sdc_checked {file} {
    tee -variable messages [list read_sdc $file]
    set warnings [regexp -all -inline -line {^(?:\[WARNING|Warning:).*$} $messages]
    if {[llength $warnings]} {
        error "reading $file gave [llength $warnings] warning lines"
    }
}

# Every port has a delay, every register a clock and every endpoint a check.
proc check_constraints {} {
    tee -variable messages {check_setup -verbose}
    set faults [regexp -all -inline -line {^Warning: There (?:is|are) [0-9]+ .*$} $messages]
    if {[llength $faults]} {
        error "constraint gaps: [join $faults { }]"
    }
}

# SUPPLY PINS
# The grid check follows shapes and the pins on the supply nets, so a supply
# pin left off its net is looked for here.
proc check_supply_pins {block} {
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins off VDD and VSS: [join [lrange $loose 0 9] {, }]"
    }
    puts "supply pins: all on VDD and VSS"
}
