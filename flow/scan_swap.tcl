source $::env(PLATFORM_DIR)/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty(SS) { read_liberty $liberty_file }
read_db $::env(PNR_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# SCAN FLOPS
# ASAP7 has no scan_replace target, so each DFFHQN or DFFLQN is rebuilt as
# the SDFH or SDFL of the same drive and threshold. Both keep QN = !D, so the
# function is unchanged; SE goes to scan_en and SI is left for stitching.
set scan_enable [port_net $block scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour]} {
        if {[regexp {^DFF} $master_name]} { lappend kept "[$inst getName] ($master_name)" }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped"
if {[llength $kept]} {
    error "flip-flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}

# CLOCK GATES
# Inferred gates come with SE tied low. Their SE goes to test_mode, which
# holds every gate open in shift mode as the gates of the RTL are.
set test_mode [port_net $block test_mode]
set rewired 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $test_mode} continue
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$net ne "NULL" && ($driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]])} {
        puts "kept SE of [$inst getName] on [$net getName]"
        continue
    }
    $enable disconnect
    $enable connect $test_mode
    if {$driver ne "NULL"} { dict set ties [[$driver getInst] getName] $net }
    incr rewired
}
dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
    }
}
puts "clock gates: $rewired SE pins moved to test_mode"

write_db $::env(PNR_DIR)/2_scan.odb
write_def $::env(PNR_DIR)/2_scan.def
