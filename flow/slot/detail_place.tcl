# Detailed placement of the slot and its placed timing
source [file join [file dirname [info script]] common.tcl]
load_stage $build/place/2_stitch.odb

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area > [report_file place 3_area.rpt]
report_cell_usage > [report_file place 3_cells.rpt]
set path [report_file place 3_timing.rpt]
set file [open $path w]
puts $file "period $flow_period"
close $file
report_worst_slack -max -digits 3 >> $path
report_tns -max -digits 3 >> $path
foreach unit {u_input_slice u_output_slice u_launch u_capture} {
    report_checks -path_delay max -through [get_cells $unit.*] -group_path_count 1 -digits 3 >> $path
}

write_stage_checks 3_detail place 1
save_stage $build/place/3_detail
