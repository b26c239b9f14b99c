# Timing of a routed layout in one mode at one corner, on its extracted wires
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set summary_path $::env(SUMMARY)
set report_path [file rootname $summary_path].rpt

read_libraries $corner
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
set func_period [expr {[info exists ::env(PERIOD)] && $::env(PERIOD) ne "" ? $::env(PERIOD) : $eco_period}]
set period [expr {$mode eq "func" ? $func_period : 40.0}]
read_constraints $period $mode

set file [open $report_path w]
puts $file "mode $mode corner $corner period $period"
close $file
report_checks -path_delay min_max -group_path_count 1 -format end -digits 3 >> $report_path
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report_path
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_path

set figures {}
foreach side {max min} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    lappend figures [lindex $text end]
    with_output_to_variable text { report_tns -$side -digits 3 }
    lappend figures [lindex $text end]
}
set file [open $summary_path w]
puts $file "$mode $corner $period [join $figures { }]"
puts $file "end timing"
close $file
