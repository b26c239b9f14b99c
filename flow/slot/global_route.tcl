# Global route of the slot, repair on its wires, and antenna diodes
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $build/cts/1_tree.odb $tree_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file route 1_congestion.rpt] -verbose

global_route -start_incremental
estimate_parasitics -global_routing
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental

# Antennas, the encoder's pins by the antenna data of its abstract
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas -report_file [report_file route 1_antennas.rpt]

estimate_parasitics -global_routing
report_design_area > [report_file route 1_area.rpt]
report_cell_usage > [report_file route 1_cells.rpt]
set path [report_file route 1_timing.rpt]
set file [open $path w]
puts $file "period $flow_period"
close $file
foreach corner $tree_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end -digits 3 >> $path
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 3 >> $path
}
report_worst_slack -max -digits 3 >> $path
report_tns -max -digits 3 >> $path
report_worst_slack -min -digits 3 >> $path
report_tns -min -digits 3 >> $path

write_stage_checks 1_global_route route 1
save_stage $build/route/1_global_route
