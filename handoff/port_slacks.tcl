# Worst setup and hold slack through each port of the current design
proc write_port_slacks {file} {
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set direction [get_property [get_ports $port] direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set figures {}
        foreach delay {max min} {
            set paths [find_timing_paths $side [get_ports $port] -path_delay $delay]
            lappend figures [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts $file "port $port $direction [join $figures { }]"
    }
    puts $file "end ports"
}
