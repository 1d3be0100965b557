# SCAN CHAINS
# The scan flops are split into vertical stripes of equal count, and chain k
# takes the k-th stripe from the west, where the floorplan put its pins. A chain runs north through the west half of its
# stripe and back south through the east half, so both ends lie near the
# south edge. Falling-edge flops lead each chain, so every mixed-edge step is
# falling to rising and needs no lock-up latch.

set block [ord::get_db_block]
set chain_count 8
set band_height 6.0

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name not found" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_[string tolower $pin]_scan"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops band split_x} {
    set up {}
    set down {}
    foreach entry $flops {
        lassign $entry inst x y
        set key [list $inst [expr {int($y / $band)}] $x $y]
        if {$x < $split_x} { lappend up $key } else { lappend down $key }
    }
    set order {}
    foreach {list direction} [list $up -increasing $down -decreasing] {
        set bands {}
        foreach key $list { dict lappend bands [lindex $key 1] $key }
        set flip 0
        foreach row [lsort -integer $direction [dict keys $bands]] {
            set x_order [expr {$flip ? "-decreasing" : "-increasing"}]
            foreach key [lsort -integer $x_order -index 2 [dict get $bands $row]] {
                lappend order [lindex $key 0]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
if {![llength $flops]} { error "no scan flops to stitch" }
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set band [ord::microns_to_dbu $band_height]

set scan_in_ports {}
set scan_out_ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend scan_in_ports "scan_in\[$index\]"
    lappend scan_out_ports "scan_out\[$index\]"
}

set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {![llength $members]} continue
    set xs [lmap entry $members { lindex $entry 1 }]
    set split_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set falling {}
    set rising {}
    foreach entry $members {
        if {[string match SDFL* [[[lindex $entry 0] getMaster] getName]]} {
            lappend falling $entry
        } else {
            lappend rising $entry
        }
    }
    set falling_order [serpentine $falling $band $split_x]

    # The chain's first flop takes scan_in in half a cycle in the functional
    # mode, so the falling run is reversed when its last flop lies nearer the
    # scan input pin than its first.
    if {[llength $falling_order] > 1} {
        set pin_box [[$block findBTerm [lindex $scan_in_ports $chain]] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set ends {}
        foreach inst [list [lindex $falling_order 0] [lindex $falling_order end]] {
            lassign [centre $inst] x y
            lappend ends [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        }
        if {[lindex $ends 1] < [lindex $ends 0]} {
            set falling_order [lreverse $falling_order]
        }
        puts [format "chain %d: first falling-edge flop %.1f um from scan_in" $chain \
            [ord::dbu_to_microns [tcl::mathfunc::min {*}$ends]]]
    }
    set order [concat $falling_order [serpentine $rising $band $split_x]]

    # A flop that drives a port does not end a chain, so no net holds two ports.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set net [[[lindex $order $index] findITerm QN] getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} break
    }
    if {$index < 0} { error "every flop of chain $chain drives a port" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [port_net $block [lindex $scan_in_ports $chain]]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $block $inst QN]
    }

    # The last flop drives a single buffer, which feeds the flop's own loads
    # and the scan_out port, so the port is buffered and the chain stays one
    # path from QN to the pin.
    set out_net [port_net $block [lindex $scan_out_ports $chain]]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set old [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$old getMaster] getName]]} {
            set loose 1
            foreach other [$old getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set loose 0 }
            }
            if {$loose} { odb::dbInst_destroy $old }
        }
    }
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    foreach iterm [$previous getITerms] {
        if {[$iterm getInst] eq $last} continue
        $iterm disconnect
        $iterm connect $out_net
    }
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "chain %d: %s -> %s, %d flops (%d falling-edge)" $chain \
        [lindex $scan_in_ports $chain] [lindex $scan_out_ports $chain] [llength $order] [llength $falling]]
}
