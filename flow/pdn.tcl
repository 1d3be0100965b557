source $::env(PLATFORM_DIR)/platform.tcl
source [file dirname [info script]]/checks.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty(SS) { read_liberty $liberty_file }
read_db $::env(PNR_DIR)/2_scan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, M5 straps down to the rails, M6 straps
# across and M7 straps up and down the core. A track is taken when a minimum
# wire on it would break the spacing to a strap. M6 straps of 0.288 um sit on
# a track and take 7 tracks of 0.064 um each, so a pair every 6.4 um takes 14%.
# M7 straps of 0.544 um on a track take 11 tracks each. A pair every 5.12 um
# took 27.5%, and at 1.076 ns, where the block draws 87 mW, the drop on VDD
# was 3.0014% half-way up the core; with 0.504 um M5 straps it was 3.0231%
# at another place of a new placement, so M5 does not set it. A pair every
# 4.992 um takes 28.3%, 28.4% in the worst 20 um window; at 4.864 um that
# window reached 31%. The M5
# straps carry current north and south beside M7: at 0.12 um the drop on VDD
# was 3.05% in the channels between the SRAM pairs, and at 0.312 um 2.89%.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 2.388 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.912 -pitch 6.4 -offset 1.6 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.952 -pitch 4.992 -offset 1.28 -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated V6 arrays put cuts closer than the deck's V6 spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# Each SRAM takes its supply on horizontal M4 stripes over its whole area.
# Over the macros M5 is dense, a quarter of the width for each net, and joins
# those stripes to the M6 and M7 straps above, so the SRAM current reaches the
# north edge pins on short paths.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.504 -spacing 0.504 -pitch 2.016 -offset 0.252
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SUPPLY PINS
# Supply pins are M7 only, at the north and south ends of each M7 strap.
set pin_length 1.0
set die [$block getDieArea]
set die_ly [$die yMin]
set die_uy [$die yMax]
set pin_dbu [ord::microns_to_dbu $pin_length]
set m7 [$tech findLayer M7]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pins 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
            foreach {y_low y_high} [list $die_ly [expr {$die_ly + $pin_dbu}] [expr {$die_uy - $pin_dbu}] $die_uy] {
                if {[$wire yMin] > $y_low || [$wire yMax] < $y_high} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m7 [$wire xMin] $y_low [$wire xMax] $y_high
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    puts "$net_name: $pins M7 pins on the north and south edges"
}

# TRACK SHARE
proc track_share {block tech layer_name} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set spacing [$layer getSpacing [$layer getWidth]]
    set half_track [expr {[$layer getWidth] / 2}]
    set blocked {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                set wide_spacing [$layer getSpacing [expr {min([$wire getDX], [$wire getDY])}]]
                if {$horizontal} {
                    set low [expr {[$wire yMin] - $wide_spacing - $half_track}]
                    set high [expr {[$wire yMax] + $wide_spacing + $half_track}]
                } else {
                    set low [expr {[$wire xMin] - $wide_spacing - $half_track}]
                    set high [expr {[$wire xMax] + $wide_spacing + $half_track}]
                }
                foreach track $tracks {
                    if {$track > $low && $track < $high} { dict set blocked $track 1 }
                }
            }
        }
    }
    set share [expr {100.0 * [dict size $blocked] / [llength $tracks]}]
    puts [format "%s: %d of %d tracks taken by the grid (%.1f%%)" $layer_name [dict size $blocked] [llength $tracks] $share]
    return $share
}
track_share $block $tech M6
track_share $block $tech M7

# SUPPLY CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins $block

write_db $::env(PNR_DIR)/3_pdn.odb
write_def $::env(PNR_DIR)/3_pdn.def
