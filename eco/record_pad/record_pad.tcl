# Record pad ECO on the routed base layout of release 1.0
# Every beat now has m_axis_tkeep 1111, so the four port buffers of
# m_axis_tkeep take their input from a tie-high cell that is already placed.
# No cell is added, removed, resized or moved: only the wires of the nets
# whose pins change are routed again.
source [file join [file dirname [info script]] .. .. flow common.tcl]
set input $::env(ECO_INPUT)
set folder $::env(ECO_FOLDER)
file mkdir $folder

read_libraries $tree_corners
read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints [lindex $report_periods end]

foreach corner $tree_corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}

proc slack_figures {} {
    set figures {}
    foreach side {max min} {
        with_output_to_variable text { report_worst_slack -$side -digits 3 }
        lappend figures [lindex $text end]
        with_output_to_variable text { report_tns -$side -digits 3 }
        lappend figures [lindex $text end]
    }
    return $figures
}

set before [slack_figures]
puts "record_pad: before setup_wns setup_tns hold_wns hold_tns $before"

# Cells before the change
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Port buffers of m_axis_tkeep
set buffers {}
set old_nets {}
foreach bterm [$block getBTerms] {
    if {![string match {m_axis_tkeep\[*\]} [$bterm getName]]} continue
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} { error "record_pad: [$bterm getName] has [llength $drivers] drivers" }
    set buffer [lindex $drivers 0]
    set inputs {}
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { error "record_pad: [$buffer getName] is no buffer" }
    lappend buffers [lindex $inputs 0]
    lappend old_nets [[lindex $inputs 0] getNet]
}
if {[llength $buffers] != 4} { error "record_pad: [llength $buffers] port buffers of m_axis_tkeep found, not 4" }

# Tie-high cell
# The placed tie-high cell nearest to the buffers' centre drives them too.
# Its output has no capacitance limit in Liberty.
set tie_high_cell sg13g2_tiehi
set sum_x 0
set sum_y 0
foreach iterm $buffers {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / 4}]
set centre_y [expr {$sum_y / 4}]
set tie NULL
set tie_distance 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_high_cell} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$tie eq "NULL" || $distance < $tie_distance} {
        set tie $inst
        set tie_distance $distance
    }
}
if {$tie eq "NULL"} { error "record_pad: no placed $tie_high_cell" }
set tie_net [[$tie findITerm L_HI] getNet]
set tie_loads [expr {[llength [$tie_net getITerms]] - 1}]
puts "record_pad: tie [$tie getName] on [$tie_net getName] with $tie_loads loads, [um $tie_distance] um from the buffers"

# Reconnection
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set reconnected {}
foreach iterm $buffers old $old_nets {
    $iterm disconnect
    $iterm connect $tie_net
    lappend reconnected "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] [$tie_net getName]"
}
set rerouted [concat $old_nets [list $tie_net]]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "record_pad: [llength $rerouted] nets to route again"
global_route -end_incremental

# Detailed route of the changed nets
set violations_file $folder/violations.rpt
detailed_route -output_drc $violations_file -verbose 1
if {![file exists $violations_file]} { error "record_pad: the router wrote no $violations_file" }
set markers [expr {[file size $violations_file] > 0}]
set antennas [check_antennas -report_file $folder/antennas.rpt]
set file [open $folder/route.rpt w]
puts $file "markers_file [expr {$markers ? "not empty" : "empty"}]"
puts $file "antenna_violations $antennas"
puts $file "end route"
close $file
if {$markers || $antennas} {
    error "record_pad: markers in $violations_file, $antennas antenna violations"
}

# Cells after the change
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} { error "record_pad: $name was added" }
    lassign [dict get $start $name] master location status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} { incr changed }
}
if {$changed || [llength [$block getInsts]] != [dict size $start]} {
    error "record_pad: $changed cells changed, [expr {[dict size $start] - [llength [$block getInsts]]}] removed"
}

write_stage_checks 3_detail_route eco/record_pad 1
save_stage $folder/record_pad
write_verilog $folder/record_pad.v

# Parasitics of the new wires
# As in the flow, the nominal rules give both corners, with 12% more
# capacitance at the slow one and 12% less at the fast one.
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $folder/nominal.spef
set file [open $folder/nominal.spef]
set text [read $file]
close $file
if {[string first "*C_UNIT 1 PF" $text] < 0} { error "record_pad: no *C_UNIT 1 PF line in $folder/nominal.spef" }
foreach {corner scale} $capacitance_scales {
    set file [open $folder/$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $corner $folder/$corner.spef
}

set after [slack_figures]
puts "record_pad: after setup_wns setup_tns hold_wns hold_tns $after"
set file [open $folder/record_pad.rpt w]
puts $file "input $input"
puts $file "period [lindex $report_periods end]"
puts $file "before $before"
puts $file "after $after"
puts $file "tie [$tie getName] [$tie_net getName] loads_before $tie_loads distance_um [um $tie_distance]"
foreach line $reconnected { puts $file "reconnected $line" }
foreach net $rerouted { puts $file "rerouted [$net getName]" }
puts $file "cells_added 0"
puts $file "cells_removed 0"
puts $file "end record_pad"
close $file
