# Buffer tree of the synchronized core reset
# Left to design repair, the net from the reset bypass mux to about 900
# reset pins grows into chains of repeaters up to 37 cells deep, which takes
# the recovery margin of the far registers. So the tree is planned here, before
# repair, from the loads' places: groups of loads by recursive bisection, a
# buffer at the centre of each group, and the same again on the buffers until
# one root buffer beside the mux drives the top. A leaf keeps one load free,
# for a flip-flop that a metal fix joins to the reset of a register nearby.

# Points are {x y iterm}; split into the given number of groups of at most
# limit points, halving along the longer side each time.
proc reset_tree_split {points groups limit} {
    if {$groups <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set count [llength $sorted]
    set west [expr {$groups / 2}]
    set east [expr {$groups - $west}]
    set size [expr {round(double($count) * $west / $groups)}]
    set size [expr {min($west * $limit, max($count - $east * $limit, $size))}]
    concat [reset_tree_split [lrange $sorted 0 $size-1] $west $limit] [reset_tree_split [lrange $sorted $size end] $east $limit]
}

proc reset_tree_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc reset_tree_buffer {master name x y net loads} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc build_reset_tree {driver} {
    set db [ord::get_db]
    set masters [lmap cell $::reset_tree_cells { $db findMaster $cell }]

    # Buffers that timing-driven placement put on the net go first.
    set buffers {}
    set nets [list [[$driver findITerm X] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            lappend buffers [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    if {[llength $buffers] > 0} { remove_buffers [get_cells $buffers] }
    set net [[$driver findITerm X] getNet]
    puts "reset_tree: [llength $buffers] buffers taken off [$net getName]"

    set points [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        reset_tree_point $iterm
    }]
    set sinks [llength $points]
    set level 1
    while {[llength $points] > $::reset_tree_fanout} {
        set master [lindex $masters [expr {min($level, [llength $masters]) - 1}]]
        set limit [expr {$level == 1 ? $::reset_tree_leaf_loads : $::reset_tree_fanout}]
        set groups [expr {([llength $points] + $limit - 1) / $limit}]
        set next {}
        set index 0
        foreach group [reset_tree_split $points $groups $limit] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
            set buffer [reset_tree_buffer $master u_core_reset.tree_${level}_$index $x $y $net \
                [lmap point $group { lindex $point 2 }]]
            lappend next [reset_tree_point [$buffer findITerm A]]
            incr index
        }
        puts "reset_tree: level $level, [llength $points] loads in $groups groups"
        set points $next
        incr level
    }

    # Root beside the mux
    set master [lindex $masters end]
    set box [$driver getBBox]
    reset_tree_buffer $master u_core_reset.tree_root [expr {[$box xMax] + [$master getWidth] / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $net [lmap point $points { lindex $point 2 }]

    # Later repairs would rebuild the tree into chains of short segments,
    # which they make on every net ahead of reset pins against crosstalk.
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_core_reset.tree_* [$inst getName]]} continue
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    $net setDoNotTouch 1
    puts "reset_tree: [$net getName], $sinks loads, root and [expr {$level - 1}] levels of buffers"
}
