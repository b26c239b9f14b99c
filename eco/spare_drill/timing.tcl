# Timing of the drill's layout in one mode at one corner, and of the paths through its spares
source [file join [file dirname [info script]] .. timing.tcl]

set pins {}
set file [open $::env(DRILL_PINS)]
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name ne ""} { lappend pins $name }
}
close $file
if {[llength $pins] == 0} { error "spare_drill: no pins in $::env(DRILL_PINS)" }

# Worst slack through each spare's output
# A pin that no timed path passes reads "none".
proc worst_through {pin side} {
    set ends [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    format %.3f $worst
}

set paths_path $::env(DRILL_PATHS)
set file [open $paths_path w]
foreach pin $pins {
    puts $file "$mode $corner $period $pin [worst_through $pin max] [worst_through $pin min]"
}
puts $file "end paths"
close $file

foreach pin $pins {
    report_checks -through [get_pins $pin] -path_delay max -digits 3 >> $report_path
    report_checks -through [get_pins $pin] -path_delay min -digits 3 >> $report_path
}
