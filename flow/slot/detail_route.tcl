# Detailed route of the slot to no violation
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $build/route/2_fill.odb $tree_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set violations_file [report_file route 3_violations.rpt]
detailed_route -output_drc $violations_file -verbose 1

# Repair on extracted wires
# Rounds of repair, each routed and extracted again, with scan_en free as
# before, so that the scan paths keep their hold. The repair's extraction
# reaches both corners alike: setup is repaired on the slow corner's
# capacitance and hold then on the fast one's.
unset_case_analysis [get_ports scan_en]
restore_lef_resistances
repair_routed_timing -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file [corner_rules slow]] -route_args [list -output_drc $violations_file]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file [corner_rules fast]] -route_args [list -output_drc $violations_file]
set_case_analysis 0 [get_ports scan_en]

# The repair fills the gaps it leaves with any spacer cell of the library,
# decap cells among them, which break the rule M1.b next to some cells. The
# fillers are laid again from the plain filler cells alone.
remove_fillers
filler_placement $filler_cells
global_connect

# Checks of the routed wires
# The router's own check writes its markers to the same file, which stays
# empty when the route is clean.
detailed_route -check_only -output_drc $violations_file
set markers [expr {[file size $violations_file] > 0}]
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file [report_file route 3_antennas.rpt]]
set decaps [llength [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set inst
}]]
set file [open [report_file route 3_route.rpt] w]
puts $file "markers_file [expr {$markers ? "not empty" : "empty"}]"
puts $file "wiring_faults $wiring_faults"
puts $file "antenna_violations $antennas"
puts $file "decap_cells $decaps"
puts $file "end route"
close $file
if {$markers || $wiring_faults || $antennas || $decaps} {
    error "detail_route: markers in $violations_file, $wiring_faults wiring faults, $antennas antenna violations, $decaps decap cells"
}

estimate_parasitics -global_routing
write_stage_checks 3_detail_route route 1
save_stage $build/route/3_detail_route
write_verilog $build/route/3_detail_route.v
