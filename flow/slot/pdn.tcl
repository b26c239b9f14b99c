# Power grid of the slot
# The ring has the encoder's grid: Metal1 rails fed by TopMetal1 straps.
# TopMetal2 straps, which belong to the chip, cross the whole slot east to
# west and join the ring's straps and the encoder's TopMetal1 straps at
# every crossing. The chip feeds them at their ends (doc/floorplan.rst).
source [file join [file dirname [info script]] common.tcl]
load_stage $build/floorplan/4_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps lie symmetric about the middle of the die, a whole
# number of half pitches apart, so that each ring band holds one of each net.
set block [ord::get_db_block]
set die_height [um [[$block getDieArea] yMax]]
set core_bottom [um [[$block getCoreArea] yMin]]
set half_pitch [expr {$chip_strap_pitch / 2.0}]
set count [expr {int(floor(($die_height - $chip_strap_width - 2 * $core_inset) / $half_pitch))}]
set first [expr {($die_height - $count * $half_pitch) / 2.0}]
set chip_strap_offset [expr {$first - $core_bottom}]
puts [format "pdn: %d TopMetal2 straps, centred from %.3f to %.3f" [expr {$count + 1}] $first \
    [expr {$first + $count * $half_pitch}]]

# Cell grid of the ring, with the chip's straps over it
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_supply_layer -width $top_strap_width -pitch $top_strap_pitch \
    -offset $ring_strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $chip_strap_width -pitch $chip_strap_pitch \
    -offset $chip_strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $top_supply_layer] -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers [list $top_supply_layer TopMetal2]

# The encoder's TopMetal1 straps to the chip's straps
define_pdn_grid -name block_grid -macro -instances $block_instance -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid block_grid -layers [list $top_supply_layer TopMetal2]

pdngen

# Cuts at the crossings over the encoder
set box [block_box]
set file [open [report_file floorplan 5_crossings.rpt] w]
set crossings 0
set cuts 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set count_cuts 0
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getName] eq "TopVia2"} { incr count_cuts }
            }
            if {$count_cuts == 0} continue
            puts $file [format "crossing %s %.2f %.2f %s cuts %d" $net_name [um $x] [um $y] [$via getName] $count_cuts]
            incr crossings
            incr cuts $count_cuts
        }
    }
}
puts $file "total crossings $crossings cuts $cuts"
puts $file "end crossings"
close $file
if {$crossings == 0} { error "pdn: no TopMetal2 strap joins the encoder's straps" }
puts "pdn: $crossings crossings over the encoder, $cuts cuts"

write_stage_checks 5_pdn floorplan
save_stage $build/floorplan/5_pdn
