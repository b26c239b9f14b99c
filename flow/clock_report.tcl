# Clock trees of a routed layout at one corner: every cell of the trees with its
# level, gate depth, sinks and wire, and the arrivals at the register clock pins
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set out $::env(CLOCK_REPORT_OUT)
read_libraries $corner
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_constraints $::env(CLOCK_REPORT_PERIOD)

# Extracted wires of a routed layout, or placement estimates at the tree stage
if {$::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Unit of an instance, from the first level of its name
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} { return $unit }
    if {[string match spare_* $name]} { return spares }
    return top
}

proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [um [$wire getLength]]
}

# Walk from each clock port through buffers and clock gates
# Each tree cell is listed with the level below the port, the number of
# clock gates above it, and the registers and macros under it.
set rows {}
set sinks {}
proc walk {net clock level gates} {
    global rows sinks
    set registers 0
    set macros 0
    set cells 0
    set children 0
    set units {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            incr macros
            lappend units [unit_of $name]
            continue
        }
        set cell [$master getName]
        if {[regexp {^sg13g2_(buf|inv)_} $cell] || [regexp {^sg13g2_[a-z]*lgcp} $cell]} {
            set output [lindex [lmap term [$inst getITerms] {
                expr {[$term isOutputSignal] ? [$term getNet] : [continue]}
            }] 0]
            if {$output eq "" || $output eq "NULL"} continue
            set kind [expr {[string match *lgcp* $cell] ? "gate" : "buffer"}]
            set below [walk $output $clock [expr {$level + 1}] [expr {$gates + ($kind eq "gate")}]]
            lassign $below sub_registers sub_macros sub_cells sub_units direct sub_children
            set unit [lsort -unique $sub_units]
            set unit [expr {[llength $unit] == 1 ? $unit : "shared"}]
            lappend rows [list $name $cell $kind $clock $level $gates $direct $sub_children $sub_registers \
                $sub_macros [format %.1f [wire_um $output]] $unit]
            incr registers $sub_registers
            incr macros $sub_macros
            incr cells [expr {$sub_cells + 1}]
            incr children
            lappend units {*}$sub_units
        } else {
            incr registers
            lappend units [unit_of $name]
            lappend sinks [list $clock [$inst getName]/[[$iterm getMTerm] getName] $gates]
        }
    }
    set direct [expr {[llength [$net getITerms]] - 1}]
    return [list $registers $macros $cells $units $direct $children]
}

foreach clock {clk_core clk_buf} {
    set net [[$block findBTerm $clock] getNet]
    walk $net $clock 0 0
}

# Tree cells
set file [open $out/clock_cells_$corner.tsv w]
puts $file [join {instance cell kind clock level gates_above loads tree_loads registers macros wire_um unit} "\t"]
foreach row $rows { puts $file [join $row "\t"] }
close $file

# Wire of every clock net, the ports' nets included
set wire [dict create clk_core 0.0 clk_buf 0.0]
foreach clock {clk_core clk_buf} {
    dict set wire $clock [wire_um [[$block findBTerm $clock] getNet]]
}
foreach row $rows {
    lassign $row name cell kind clock
    dict set wire $clock [expr {[dict get $wire $clock] + [lindex $row 10]}]
}

# Arrivals at the register clock pins, from the port, with the corner's wires
set file [open $out/clock_sinks_$corner.tsv w]
puts $file [join {clock pin gates_above arrival_ns} "\t"]
foreach sink $sinks {
    lassign $sink clock pin gates
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival]} { error "clock_report: no arrival at $pin" }
    puts $file [join [list $clock $pin $gates [format %.4f $arrival]] "\t"]
    lappend arrivals($clock) $arrival
}
close $file

set file [open $out/clock_summary_$corner.txt w]
foreach clock {clk_core clk_buf} {
    set values [lsort -real $arrivals($clock)]
    set count [llength $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set kinds [dict create buffer 0 gate 0]
    foreach row $rows {
        lassign $row name cell kind row_clock level gates direct registers macros
        if {$row_clock ne $clock} continue
        dict incr kinds $kind
    }
    puts $file [format "%s corner %s: %d register pins, insertion min %.3f mean %.3f max %.3f ns, spread %.3f ns, %d buffers, %d clock gates, clock wire %.0f um" \
        $clock $corner $count [lindex $values 0] [expr {$sum / $count}] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] [dict get $kinds buffer] [dict get $kinds gate] [dict get $wire $clock]]
}
# Setup slack of each unit gate's enable at the report's period
foreach pin [get_pins -hierarchical *u_unit_gate.u_cell/GATE] {
    puts $file [format "unit gate enable %s slack %.3f ns at %s ns" [get_full_name $pin] \
        [get_property $pin slack_max] $::env(CLOCK_REPORT_PERIOD)]
}
puts $file "end clock_report"
close $file
puts [exec cat $out/clock_summary_$corner.txt]
