# Global placement of the slot's registers in the ring
source [file join [file dirname [info script]] common.tcl]
load_stage $build/floorplan/5_pdn.odb

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Reset synchronizers by their pins
# As in the encoder, the slot's synchronizer and its test-mode bypass stand
# under the reset pin, beside the encoder's own reset pin, so that the
# port's bound covers a short wire at both levels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row 1
foreach port {rst_core_n rst_buf_n} {
    set bterm [$block findBTerm $port]
    set port_buffers [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
    if {[llength $port_buffers] != 1} { error "global_place: $port does not meet its port buffer alone" }
    set port_buffer [lindex $port_buffers 0]
    # Buffers that timing-driven placement put on the reset wire come out.
    set flops {}
    set bypass {}
    set buffers {}
    set nets [list [[$port_buffer findITerm X] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend flops $inst
            } else {
                lappend bypass $inst
            }
        }
    }
    if {[llength $flops] != 2 || [llength $bypass] != 1} {
        error "global_place: $port meets [llength $flops] flops and [llength $bypass] other cells, not a synchronizer and its bypass"
    }
    if {[llength $buffers] > 0} { remove_buffers [get_cells $buffers] }
    puts "global_place: [llength $buffers] buffers taken off the reset wire of $port"
    set box [$bterm getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
    set y [expr {[$core yMax] - $row * $row_height}]
    foreach inst [concat $port_buffer $flops $bypass] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "global_place: %s placed at %.2f %.2f by %s" [$inst getName] [um $x] [um $y] $port]
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    incr row
}

estimate_parasitics -placement
repair_design_with_scan_enable

report_design_area > [report_file place 1_area.rpt]
report_worst_slack -max > [report_file place 1_slack.rpt]
report_tns >> [report_file place 1_slack.rpt]
write_stage_checks 1_global place
save_stage $build/place/1_global
