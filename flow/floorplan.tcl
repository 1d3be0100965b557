source $::env(PLATFORM_DIR)/platform.tcl
source [file dirname [info script]]/checks.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty(SS) { read_liberty $liberty_file }
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_sdc_checked $::env(SDC)
check_constraints

# OUTLINE
# The outline is frozen with the RTL: 7,225.6 um2 of standard cells from the
# synthesis of the frozen RTL (18,233.2 um2 with the SRAMs' 11,007.5 um2 of
# Liberty area) and eight SRAMs of 1,404.5 um2 each at 53% utilization, in a
# 2:1 core.
set cell_area_synthesized 7225.6
set macro_area [expr {8 * 16.72 * 84.0}]
set start_utilization 0.53
set core_area [expr {($cell_area_synthesized + $macro_area) / $start_utilization}]

set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set core_sites [expr {int(round(sqrt(2.0 * $core_area) / $site_width))}]
set core_rows [expr {int(round(sqrt($core_area / 2.0) / $row_height))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# The margin is a whole number of sites and rows, so the core sits on the site grid.
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "core %.3f x %.3f um (%d sites x %d rows), die %.3f x %.3f um" \
    $core_width $core_height $core_sites $core_rows $die_width $die_height]

# TRACKS
source $tracks_tcl
source $route_tcl

# SRAM ROW
# Four facing pairs fill the east 70% of the core along its north edge. The
# left macro of a pair is turned R180 and the right one mirrored MX, so their
# pins face the channel between them and clk, ce, we and addr sit at the
# bottom. Neighbouring pairs stand back to back.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lmap entry [lsort -dictionary -index 0 $macros] { lindex $entry 1 }]
if {[llength $macros] != 8} {
    error "expected eight fakeram_256x128 instances, found [llength $macros]"
}

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set row_west [expr {$core_lx + 0.3 * $core_width}]
set pair_pitch [expr {($core_ux - $row_west) / 4.0}]
set channel [expr {$pair_pitch - 2 * $macro_width}]
set macro_y [expr {$core_uy - $macro_height}]
puts [format "SRAM row from x %.3f, pair pitch %.3f um, channel %.3f um" $row_west $pair_pitch $channel]

# place_macro moves each macro so that its pins sit on the M4 tracks. Where
# that lifts a macro past the core edge, it goes one M4 pitch lower.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [ord::dbu_to_microns [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
proc place_in_core {inst orientation x y core_uy pitch} {
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
    if {[ord::dbu_to_microns [[$inst getBBox] yMax]] > $core_uy} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -orientation $orientation \
            -location [list $x [expr {$y - $pitch}]]
    }
}

for {set pair 0} {$pair < 4} {incr pair} {
    set pair_x [expr {$row_west + $pair * $pair_pitch}]
    set left [lindex $macros [expr {2 * $pair}]]
    set right [lindex $macros [expr {2 * $pair + 1}]]
    place_in_core $left R180 $pair_x $macro_y $core_uy $m4_pitch
    place_in_core $right MX [expr {$pair_x + $macro_width + $channel}] $macro_y $core_uy $m4_pitch
}
foreach inst $macros {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "%-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# HALOS
# Rows and cells keep about a micron from the macros. The placement blockage
# holds global placement off the halo too, since it does not follow rows.
set halo 1.08
foreach inst $macros {
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {min([$box xMax] + $margin, [ord::microns_to_dbu $core_ux])}] [expr {min([$box yMax] + $margin, [ord::microns_to_dbu $core_uy])}]
}

# ROWS AND TAPS
# Taps every 25 um in alternate rows keep each cell within 30 um of a tap on
# both wells.
tapcell -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $halo \
    -halo_width_y $halo

# PINS
# West edge, south half: clk, reset and phase at the south end, then the ADC
# and PHY buses. East edge: the LDPC interface beside the south strip. North
# edge, west part: AXI above the register block. South edge: test and scan.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_name $port] }
    return $names
}

set west_south [expr {$die_height / 2.0}]
set sram_row_bottom [expr {$macro_y - $halo}]
set axi_east [expr {$row_west - 2.0}]

place_pin -pin_name clk -layer M4 -location [list 0 [expr {$margin_y + 2.0}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {rst_n reg_clk_phase}] \
    -region left:[expr {$margin_y + 3.0}]-[expr {$margin_y + 8.0}]
set_io_pin_constraint -pin_names [port_names {adc_* phy_*}] \
    -region left:[expr {$margin_y + 8.0}]-$west_south
set_io_pin_constraint -pin_names [port_names {ldpc_*}] \
    -region right:[expr {$margin_y + 4.0}]-[expr {$sram_row_bottom - 4.0}]
set_io_pin_constraint -pin_names [port_names {axi_*}] \
    -region top:[expr {$margin_x + 2.0}]-$axi_east
set_io_pin_constraint -pin_names [port_names {test_mode scan_en}] \
    -region bottom:[expr {$margin_x + 10.0}]-[expr {$margin_x + 30.0}]

# Chain k is stitched through the k-th eighth of the core from the west, so
# its scan_in and scan_out pins sit side by side below the middle of that
# eighth.
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set x [expr {$core_lx + ($chain + 0.5) * $core_width / $chain_count}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.5}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.5}] 0] -force_to_die_boundary
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 \
    -min_distance 2 -min_distance_in_tracks

# SAVE
write_db $::env(PNR_DIR)/2_floorplan.odb
write_def $::env(PNR_DIR)/2_floorplan.def
report_design_area
