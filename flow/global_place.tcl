# Timing-driven global placement at the flow's period
source [file join [file dirname [info script]] common.tcl]
load_stage $build/floorplan/5_pdn.odb

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Reset synchronizers by their pins
# The placer pulls each synchronizer towards the registers it releases, far
# from its port, and buffers the reset wire on the way. That wire then
# uses up the reset input's max-delay bound. So the buffers between the port
# buffer and the flops go, and the port buffer and both flops move under the
# pin, each port in a row of its own, with the test-mode bypass mux that
# the port also feeds. Only the mux output crosses the die, and in the func
# mode the release it carries is timed at the full period.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row 2
foreach port {rst_core_n rst_buf_n} {
    set bterm [$block findBTerm $port]
    set port_buffers [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
    if {[llength $port_buffers] != 1} { error "global_place: $port does not meet its port buffer alone" }
    set port_buffer [lindex $port_buffers 0]

    set flops {}
    set bypass {}
    set buffers {}
    set nets [list [[$port_buffer findITerm X] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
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
    if {[llength $flops] != 2} { error "global_place: $port resets [llength $flops] registers, not the 2 of its synchronizer" }
    if {[llength $bypass] != 1} { error "global_place: $port feeds [llength $bypass] cells besides its synchronizer, not a bypass mux alone" }
    if {[llength $buffers] > 0} { remove_buffers [get_cells $buffers] }

    set box [$bterm getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
    set y [expr {[$core yMax] - $row * $row_height}]
    foreach inst [concat $port_buffer $flops $bypass] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "global_place: %s placed at %.2f %.2f by %s" [$inst getName] [um $x] [um $y] $port]
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    puts "global_place: [llength $buffers] buffers taken off the reset wire of $port"
    set release($port) [lindex $bypass 0]
    incr row
}

# The core reset's tree
source [file join [file dirname [info script]] reset_tree.tcl]
build_reset_tree $release(rst_core_n)
global_connect

estimate_parasitics -placement
repair_design_with_scan_enable

# Spare cells, once the logic that they serve has its places
source [file join [file dirname [info script]] spares.tcl]
spare_clusters

report_design_area > [report_file place 1_area.rpt]
report_worst_slack -max > [report_file place 1_slack.rpt]
report_tns >> [report_file place 1_slack.rpt]
write_stage_checks 1_global place
save_stage $build/place/1_global
