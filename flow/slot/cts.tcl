# Clock trees of the slot, balanced against the encoder's reference register
source [file join [file dirname [info script]] common.tcl]
load_stage $build/place/3_detail.odb $tree_corners
set block [ord::get_db_block]
set db [ord::get_db]

# Trees of the slot's registers
# The encoder's clock pins leave the port nets while the tree builder runs,
# so that it builds and balances the slot's registers alone, the gated
# branches included, and they return to the port nets after it.
set block_pins {}
foreach clock {clk_core clk_buf} {
    set iterm [[$block findInst $block_instance] findITerm $clock]
    dict set block_pins $clock [list $iterm [$iterm getNet]]
    $iterm disconnect
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$cts_options
set roots {}
dict for {clock item} $block_pins {
    lassign $item iterm net
    set loads [lmap load [$net getITerms] { $load getInst }]
    if {[llength $loads] != 1} { error "cts: the port net of $clock meets [llength $loads] cells, not the tree's root alone" }
    dict set roots $clock [lindex $loads 0]
    $iterm connect $net
}

# Balance
# The target at each corner is the arrival at the encoder's clock pin plus
# the latency from that pin to the encoder's reference register, which the
# encoder's hand-off reports give for the corner. Delay stages go in below
# the root until the registers' mean arrival at the slow corner reaches it.
set ::clock_tree_built 1
read_constraints $flow_period
estimate_parasitics -placement

proc block_latency {clock corner} {
    set path $::block_views/reports/ports_$corner.rpt
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line "^clock $clock (\\S+) (\\S+) (\\S+) (\\S+)\$" $text -> mean early late pin]} {
        error "cts: no clock line of $clock in $path"
    }
    list $mean $pin
}
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin] }
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} { error "cts: no rising arrival at $pin at $corner" }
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
    if {$count == 0} { error "cts: no register of the slot on $clock" }
    expr {$sum / $count}
}

set report [open [report_file cts 1_balance.rpt] w]
foreach clock {clk_core clk_buf} {
    set root [dict get $roots $clock]
    set box [$root getBBox]
    set place [list [um [$box xMin]] [um [$box yMin]]]
    lassign [block_latency $clock slow] latency reference
    set target [expr {[pin_arrival $block_instance/$clock slow] + $latency}]
    set stages 0
    set step $balance_step
    set mean [slot_mean $clock slow]
    while {$mean < $target - 0.5 * $step} {
        if {[incr stages] > $balance_max_stages} { error "cts: $clock stays under $target ns after $balance_max_stages stages" }
        set input [lindex [get_pins -of_objects [get_cells [$root getName]] -filter "direction == input"] 0]
        set buffer [insert_buffer -buffer_cell $balance_cell -net [get_nets -of_objects $input] -load_pins $input \
            -location $place -buffer_name ${clock}_balance -net_name ${clock}_balance]
        set root [$block findInst [get_full_name $buffer]]
        estimate_parasitics -placement
        set before $mean
        set mean [slot_mean $clock slow]
        set step [expr {$mean - $before}]
        # A last stage that overshoots by more than was missing comes out again.
        if {$mean - $target > $target - $before} {
            set input [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
            set root [$block findInst [get_full_name [lindex [get_cells -of_objects [get_pins -of_objects \
                [get_nets -of_objects [lindex [get_pins -of_objects $buffer -filter "direction == output"] 0]] \
                -filter "direction == input"]] 0]]]
            remove_buffers $buffer
            incr stages -1
            estimate_parasitics -placement
            set mean [slot_mean $clock slow]
            break
        }
    }
    puts $report "clock $clock stages $stages reference $block_instance/$reference"
    foreach corner $tree_corners {
        lassign [block_latency $clock $corner] latency
        set pin [pin_arrival $block_instance/$clock $corner]
        set target [expr {$pin + $latency}]
        set mean [slot_mean $clock $corner]
        puts $report [format "  %s pin %.3f latency %.3f target %.3f slot_mean %.3f offset %+.3f" \
            $corner $pin $latency $target $mean [expr {$mean - $target}]]
        foreach group {u_input_slice u_output_slice u_launch u_capture u_core_reset u_buf_reset} {
            set offsets {}
            foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
                if {![string match $group.* [get_full_name $pin]]} continue
                lappend offsets [expr {[pin_arrival [get_full_name $pin] $corner] - $target}]
            }
            if {[llength $offsets] == 0} continue
            puts $report [format "    %-15s %3d registers offset %+.3f to %+.3f" $group [llength $offsets] \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }
}
puts $report "end balance"
close $report

# Timing repair against the built trees
estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area > [report_file cts 1_area.rpt]
report_cell_usage > [report_file cts 1_cells.rpt]
set path [report_file cts 1_timing.rpt]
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

write_stage_checks 1_tree cts 1
save_stage $build/cts/1_tree
