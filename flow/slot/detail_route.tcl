# Detailed route of the slot to no violation
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $build/route/2_fill.odb $tree_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set violations_file [report_file route 3_violations.rpt]
detailed_route -output_drc $violations_file -verbose 1

# Repair on extracted wires
# Rounds of repair, each routed and extracted again, with scan_en free as
# before, so that the scan paths keep their hold. The repair's extraction
# reaches both corners alike: setup is repaired on the slow corner's
# capacitance and hold then on the fast one's.
unset_case_analysis [get_ports scan_en]
restore_lef_resistances
repair_routed_timing -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file [corner_rules slow]] -route_args [list -output_drc $violations_file]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file [corner_rules fast]] -route_args [list -output_drc $violations_file]
set_case_analysis 0 [get_ports scan_en]

# The repair fills the gaps it leaves with any spacer cell of the library,
# decap cells among them, which break the rule M1.b next to some cells. The
# fillers are laid again from the plain filler cells alone.
remove_fillers

# Balance on extracted wires
# The tree stage balanced the slot's registers on estimated wires, which
# came out up to 0.2 ns off the extracted ones. Here the offsets from the
# target are measured on each corner's extracted wires, and the balance
# chain gains or loses whole stages, the number that brings the registers of
# both corners nearest the target, before the changed nets are routed again.
proc extracted_offsets {clock} {
    set result {}
    foreach corner $::tree_corners {
        extract_parasitics -ext_model_file [corner_rules $corner]
        lassign [block_latency $clock $corner] latency
        set target [expr {[pin_arrival $::block_instance/$clock $corner] + $latency}]
        set offsets {}
        foreach register [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            if {[get_property [get_property $register instance] is_macro]} continue
            lappend offsets [expr {[pin_arrival [get_full_name $register] $corner] - $target}]
        }
        dict set result $corner [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    return $result
}

# The chain's buffers from the port's side, and one stage's delay by corner
proc balance_chain {clock} {
    set block [ord::get_db_block]
    set chain {}
    set net [[$block findBTerm $clock] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[string match ${clock}_balance* [[$iterm getInst] getName]] && [$iterm isInputSignal]} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[$next findITerm X] getNet]
    }
    return $chain
}

set block [ord::get_db_block]
set file [open [report_file route 3_balance.rpt] w]
# A stage put in ahead of the chain comes out a little off the delay
# measured on its neighbour, so a second round takes what is left.
for {set round 1} {$round <= $balance_rounds} {incr round} {
    puts $file "round $round"
    set rerouted {}
    set changes {}
    foreach clock {clk_core clk_buf} {
        set offsets [extracted_offsets $clock]
        set chain [balance_chain $clock]
        # A new stage drives the chain's first one nearby, so its delay is that
        # of a stage that drives another; a chain of one stage takes the
        # settings' figure and the cells' ratio of slow to fast delay.
        if {[llength $chain] > 1} {
            set stage [lindex $chain 0]
            set steps {}
            foreach corner $tree_corners {
                extract_parasitics -ext_model_file [corner_rules $corner]
                set in [pin_arrival [$stage getName]/A $corner]
                set out [pin_arrival [$stage getName]/X $corner]
                dict set steps $corner [expr {$out - $in}]
            }
        } else {
            set steps [list slow $balance_step fast [expr {$balance_step / $balance_corner_ratio}]]
        }
        set best {}
        for {set change [expr {-[llength $chain]}]} {$change <= $balance_max_stages} {incr change} {
            set worst 0.0
            foreach corner $tree_corners {
                foreach offset [dict get $offsets $corner] {
                    set worst [expr {max($worst, abs($offset + $change * [dict get $steps $corner]))}]
                }
            }
            if {$best eq "" || $worst < [lindex $best 1] - 0.001} { set best [list $change $worst] }
        }
        lassign $best change worst
        puts $file [format "clock %s stages %d step slow %.3f fast %.3f" $clock [llength $chain] \
            [dict get $steps slow] [dict get $steps fast]]
        foreach corner $tree_corners {
            puts $file [format "  %s offsets %+.3f to %+.3f" $corner {*}[dict get $offsets $corner]]
        }
        puts $file [format "  change %+d stages, worst offset %.3f expected" $change $worst]
        dict set changes $clock $change
    }

    # The changes go in once both clocks are measured, since extraction stops
    # on nets that are not yet routed.
    dict for {clock change} $changes {
        set chain [balance_chain $clock]
        if {$change > 0} {
            # Ahead of the chain, or of the tree's roots where it has no stage.
            # A stage ahead of the roots drives all of their load, and with the
            # settings' cell it came out three times the step, so it takes the
            # largest cell of the last stage instead.
            set cell $balance_cell
            if {[llength $chain] > 0} {
                set first [lindex $chain 0]
                set loads [list [get_pins [$first getName]/A]]
            } else {
                set cell [lindex $balance_last_cells end]
                set loads {}
                foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
                    if {[[[$iterm getInst] getMaster] isBlock]} continue
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    set first [$iterm getInst]
                }
            }
            set box [$first getBBox]
            for {set index 0} {$index < $change} {incr index} {
                set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] \
                    -load_pins $loads -location [list [um [$box xMin]] [um [$box yMin]]] \
                    -buffer_name ${clock}_balance -net_name ${clock}_balance]
                set loads [get_pins -of_objects $buffer -filter "direction == input"]
                set cell $balance_cell
            }
        } elseif {$change < 0} {
            remove_buffers [get_cells [lmap inst [lrange $chain 0 [expr {-$change - 1}]] { $inst getName }]]
        }
        if {$change != 0} {
            lappend rerouted $clock
            foreach inst [balance_chain $clock] { lappend rerouted [[[$inst findITerm X] getNet] getName] }
        }
    }
    if {[llength $rerouted] > 0} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_balance* [$inst getName]]} { $inst setPlacementStatus LOCKED }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        }
        global_connect
        foreach name [lsort -unique $rerouted] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -start_incremental
        global_route -end_incremental
        detailed_route -output_drc $violations_file -verbose 1
    }
    if {[llength $rerouted] == 0} break
}

foreach clock {clk_core clk_buf} {
    set offsets [extracted_offsets $clock]
    foreach corner $tree_corners {
        puts $file [format "%s %s final offsets %+.3f to %+.3f" $clock $corner {*}[dict get $offsets $corner]]
    }
}
puts $file "end balance"
close $file

# Antennas on the routed wires
# The port wires in the ring end on single small gates, and placements that
# stretch them leave a few nets over the ratio after the router's own
# repair. Diodes go in where check_antennas finds a net, in rounds, each
# routed again, before the fillers.
foreach round {1 2 3} {
    if {[check_antennas] == 0} break
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    global_connect
    detailed_route -output_drc $violations_file -verbose 1
}

filler_placement $filler_cells
global_connect

# Checks of the routed wires
# The router's own check writes its markers to the same file, which stays
# empty when the route is clean.
detailed_route -check_only -output_drc $violations_file
set markers [expr {[file size $violations_file] > 0}]
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file [report_file route 3_antennas.rpt]]
set decaps [llength [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set inst
}]]
set file [open [report_file route 3_route.rpt] w]
puts $file "markers_file [expr {$markers ? "not empty" : "empty"}]"
puts $file "wiring_faults $wiring_faults"
puts $file "antenna_violations $antennas"
puts $file "decap_cells $decaps"
puts $file "end route"
close $file
if {$markers || $wiring_faults || $antennas || $decaps} {
    error "detail_route: markers in $violations_file, $wiring_faults wiring faults, $antennas antenna violations, $decaps decap cells"
}

estimate_parasitics -global_routing
write_stage_checks 3_detail_route route 1
save_stage $build/route/3_detail_route
write_verilog $build/route/3_detail_route.v
