# Detailed placement and the placed timing
source [file join [file dirname [info script]] common.tcl]
load_stage $build/place/2_stitch.odb

# Setup repair on the stitched netlist, then legal places. A second round
# takes back what the cells moved out of the corridor lost.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_timing -setup
    legalize_outside_corridor
}

# Spares for what the repairs put beyond the clusters' reach
source [file join [file dirname [info script]] spares.tcl]
if {[spare_top_up 3_detail] > 0} { legalize_outside_corridor }
check_placement -verbose
estimate_parasitics -placement

report_design_area > [report_file place 3_area.rpt]
report_cell_usage > [report_file place 3_cells.rpt]

# Slack at each period of interest, and the worst path into each unit
set units {u_framer u_candidate u_comparator u_match_store u_cost u_emitter u_output_fifo u_passthrough u_core_reset u_buf_reset}
foreach period $report_periods {
    read_constraints $period
    estimate_parasitics -placement
    set path [report_file place 3_timing_$period.rpt]
    set file [open $path w]
    puts $file "period $period"
    close $file
    report_worst_slack -max -digits 3 >> $path
    report_tns -max -digits 3 >> $path
    foreach unit $units {
        set ends [get_cells $unit.*]
        if {[llength $ends] == 0} { error "detail_place: no cell of $unit" }
        report_checks -path_delay max -to $ends -group_path_count 1 -digits 3 >> $path
    }
    report_checks -path_delay max -to [all_outputs] -group_path_count 1 -digits 3 >> $path
}

write_stage_checks 3_detail place 1
save_stage $build/place/3_detail
