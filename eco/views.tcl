# Hand-off views of a routed revision, one kind of view a session
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. handoff port_slacks.tcl]
set view $::env(VIEW)
set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views

# The typical corner is handed off only, so the kit's typical views are
# added here rather than to the flow's corners.
dict set corner_views typical {typ_1p20V_25C typ_1p20V_25C}

# Clock arrivals that the port budgets count from, and the slack through
# each port. The arrivals are the mean over the registers, and the early and
# late arrival at the register nearest it, which the constraints refer to.
proc write_block_ports {path} {
    set file [open $path w]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set pin [lindex [at_mean_arrival $clock] end]
        set arrivals [lmap side {min max} { format %.4f [get_property $pin arrival_${side}_rise] }]
        puts $file "clock $clock [format %.4f [mean_clock_arrival $clock]] [join $arrivals { }] [get_full_name $pin]"
    }
    write_port_slacks $file
    close $file
}

# Clock arrivals for a top that balances its registers against the block:
# the mean, and the early and late arrival at the reference register that
# the delivered constraints name. That register is chosen in the
# constraints' own session, whose clock ports are driven, so it is read from
# the delivered SDC; this session reads the same constraints.
proc reference_pins {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set pins {}
    foreach {- clock pin} [regexp -all -inline {get_clocks \{(\S+)\}\][^\[]*-reference_pin \[get_pins \{([^\}]+)\}} $text] {
        if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} { error "views: $sdc names two reference registers of $clock" }
        dict set pins $clock $pin
    }
    return $pins
}
# The constraints' driving cell puts its own delay into every arrival above.
# A top's arrival at the clock pin already holds its own driver's delay, so
# the report also gives the driving cell's share: the earliest arrival at a
# load of the clock port's net, which is the driver's delay and the shortest
# wire into the block.
proc port_drive_delay {clock} {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} { error "views: clock $clock has [llength $sources] sources" }
    set loads [get_pins -quiet -of_objects [get_nets [get_full_name [lindex $sources 0]]]]
    if {[llength $loads] == 0} { error "views: no load on the port of clock $clock" }
    set arrivals [lmap pin $loads {
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
    }]
    tcl::mathfunc::min {*}$arrivals
}

proc write_block_clocks {path sdc} {
    set references [reference_pins $sdc]
    set file [open $path w]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        if {![dict exists $references $clock]} { error "views: $sdc names no reference register of $clock" }
        set pin [get_pins [dict get $references $clock]]
        set arrivals [lmap side {min max} { format %.4f [get_property $pin arrival_${side}_rise] }]
        puts $file "clock $clock [format %.4f [mean_clock_arrival $clock]] [join $arrivals { }] [get_full_name $pin]"
        puts $file "drive $clock [format %.4f [port_drive_delay $clock]]"
    }
    puts $file "end clocks"
    close $file
}

read_libraries $corner
read_db $::env(LAYOUT_DB)

if {$view eq "abstract"} {
    # The make recipe clears the obstructions off the pins (doc/integration.rst).
    write_abstract_lef $views/logs/${design}_raw.lef
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_pg.v
} else {
    set extraction [expr {$corner eq "typical" ? "nominal" : $corner}]
    read_spef $::env(SPEF_DIR)/$extraction.spef
    set ::clock_tree_built 1

    # Constraints
    # An empty PERIOD leaves func at the period that its SDC gives.
    set mode $::env(MODE)
    if {$::env(PERIOD) ne ""} { set ::core_period $::env(PERIOD) }
    read_sdc $::env(CONSTRAINTS)/$mode.sdc
    source $platform_dir/setRC.tcl

    if {$view eq "model"} {
        write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
        file mkdir $views/reports
        write_block_ports $views/reports/ports_$corner.rpt
    } elseif {$view eq "clocks"} {
        # The same arrivals with the clock ports driven as the delivered
        # constraints drive them, which a top's own tree comes nearer to
        # than the ideal edge of the model's session.
        file mkdir $views/reports
        write_block_clocks $views/reports/clocks_$corner.rpt $views/${design}_func.sdc
    } else {
        write_sdc -digits 4 $views/${design}_$mode.sdc
    }
}
