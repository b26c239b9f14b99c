# Timing of the routed slot in one mode at one corner, with the encoder's model
source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
read_libraries $corner
read_db $build/route/3_detail_route.odb
read_spef $build/final/$corner.spef
set ::clock_tree_built 1

set periods [expr {$mode eq "func" ? [list $flow_period] : {40.0}}]
set summary [open [report_file final timing_${mode}_$corner.summary] w]
foreach period $periods {
    read_constraints $period $mode
    set path [report_file final timing_${mode}_${corner}_$period.rpt]
    set file [open $path w]
    puts $file "mode $mode corner $corner period $period"
    close $file
    report_checks -path_delay min_max -group_path_count 1 -format end -digits 3 >> $path
    report_checks -path_delay max -group_path_count 5 -digits 3 >> $path
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path

    set figures {}
    foreach side {max min} {
        with_output_to_variable text { report_worst_slack -$side -digits 3 }
        lappend figures [lindex $text end]
        with_output_to_variable text { report_tns -$side -digits 3 }
        lappend figures [lindex $text end]
    }
    puts $summary "$mode $corner $period [join $figures { }]"
}
puts $summary "end timing"
close $summary

# Balance of the slot's trees against the encoder's reference register,
# by the model's view of the encoder and the extracted wires of the slot
if {$mode eq "func"} {
    set file [open [report_file final balance_$corner.rpt] w]
    foreach clock {clk_core clk_buf} {
        puts $file "clock $clock"
        write_balance $file $clock $corner
    }
    puts $file "end balance"
    close $file
}
