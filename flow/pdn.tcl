# Power grid
# Cells: Metal1 rails fed by TopMetal1 straps, which carry the block pins.
# Macros: Metal5 straps across each macro's upright Metal4 supply pins, joined
# to the TopMetal1 straps above. No Metal5 strap lies outside the macros, so
# the pass-through corridor keeps Metal5 to itself. TopMetal2 is the chip's.
source [file join [file dirname [info script]] common.tcl]
load_stage $build/floorplan/4_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_supply_layer -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset
# The via stacks from the rails to the straps keep only a few columns of
# cuts. A stack as wide as the strap takes five vertical tracks on Metal2 and
# Metal4 beside every strap, and the gcell edges by the window corners ran
# short of them.
add_pdn_connect -grid core_grid -layers [list Metal1 $top_supply_layer] -max_columns $rail_via_columns

# Macro grid
define_pdn_grid -name macro_grid -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer $macro_strap_layer -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macro_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macro_grid -layers [list $macro_strap_layer $top_supply_layer]

pdngen

# Channel clear of stacks at the gap mouths
# The channel's wires turn south through the gaps between window copies, and
# the gcell edges beside the rail-to-strap stacks there ran short of tracks.
# The stacks are taken out of the channel from a little west of each gap to a
# little east of it. The channel rails there are fed by the columns on either
# side, 300 to 380 apart for each net. Sign-off's static drop rose from 1.3
# to 3.2 mV at worst with it (VSS), against a limit of 36 mV. The rows in the
# macros' halo keep theirs, since their rails stop at the gaps.
set block [ord::get_db_block]
set clear_boxes $stack_clear_boxes

set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] in [list Metal1 $top_supply_layer]} { continue }
            set x [um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
            set y [um [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            foreach box $clear_boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn: $removed stack shapes taken out of the channel at the gap mouths"

write_stage_checks 5_pdn floorplan
save_stage $build/floorplan/5_pdn
