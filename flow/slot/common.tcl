# Views, constraints and stage hand-over of the slot, over the encoder's flow
source [file join [file dirname [info script]] .. common.tcl]
set block_views $::env(BLOCK_VIEWS)
dict set corner_views typical {typ_1p20V_25C typ_1p20V_25C}

# The kit's cells and the encoder's hand-off model at each corner
proc read_libraries {{corners slow}} {
    global platform_dir block_views block_master
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set cell_view [lindex [dict get $::corner_views $corner] 0]
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$options $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
        read_liberty {*}$options $block_views/${block_master}_[dict get $::block_corners $corner].lib
    }
}

proc read_constraints {period {mode func}} {
    global platform_dir
    set ::core_period $period
    read_sdc constraints/slot/$mode.sdc
    source $platform_dir/setRC.tcl
}

proc load_stage {odb {corners slow}} {
    read_libraries $corners
    read_db $odb
    read_constraints $::flow_period
}

proc block_box {} {
    [[ord::get_db_block] findInst $::block_instance] getBBox
}

# Clock balance against the encoder's reference register
# The encoder's hand-off clock report of each corner gives the early and late
# latency from its clock pin, driven as its constraints drive it, to the
# reference register of its port budgets, the one that they name. The
# driving cell's own delay is taken out, since the arrival at the encoder's
# pin in the slot holds the slot's own driver.
proc block_latency {clock corner} {
    set path $::block_views/reports/clocks_$corner.rpt
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line "^clock $clock (\\S+) (\\S+) (\\S+) (\\S+)\$" $text -> mean early late pin]} {
        error "balance: no clock line of $clock in $path"
    }
    if {![regexp -line "^drive $clock (\\S+)\$" $text -> drive]} {
        error "balance: no drive line of $clock in $path"
    }
    list [expr {($early + $late) / 2.0 - $drive}] $pin
}
proc pin_arrival {pin corner} {
    set options [expr {[llength [sta::scenes]] > 1 ? [list -scene $corner] : {}}]
    with_output_to_variable text { report_arrival {*}$options -digits 6 [get_pins $pin] }
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} { error "balance: no rising arrival at $pin at $corner" }
    expr {($early + $late) / 2.0}
}
proc slot_mean {clock corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set sum [expr {$sum + [pin_arrival [get_full_name $pin] $corner]}]
        incr count
    }
    if {$count == 0} { error "balance: no register of the slot on $clock" }
    expr {$sum / $count}
}


# Offsets of each register group from the target: the arrival at the
# encoder's clock pin plus its latency to the reference register
proc write_balance {file clock corner} {
    lassign [block_latency $clock $corner] latency
    set pin [pin_arrival $::block_instance/$clock $corner]
    set target [expr {$pin + $latency}]
    set mean [slot_mean $clock $corner]
    puts $file [format "  %s pin %.3f latency %.3f target %.3f slot_mean %.3f offset %+.3f" \
        $corner $pin $latency $target $mean [expr {$mean - $target}]]
    foreach group {u_input_slice u_output_slice u_launch u_capture u_core_reset u_buf_reset} {
        set offsets {}
        foreach register [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            if {![string match $group.* [get_full_name $register]]} continue
            lappend offsets [expr {[pin_arrival [get_full_name $register] $corner] - $target}]
        }
        if {[llength $offsets] == 0} continue
        puts $file [format "    %-15s %3d registers offset %+.3f to %+.3f" $group [llength $offsets] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
