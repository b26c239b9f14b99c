# Spare cells in clusters over the standard-cell area
#
# Sourced by the global placement stage once the logic has its first places.
# Cluster centres are chosen so that every logic cell lies within
# spare_radius of one (a greedy covering of the cells, counted in bins). No
# centre stands in the pass-through corridor, a keep-out, a fence or a macro.
# Each cluster gets the cells of spare_mix, named spare_<cluster>_<cell>_<n>,
# and tie cells named spare_<cluster>_tie_<n>, each driving a net
# spare_<cluster>_low_<n> (a net may not share a cell's name) with at most
# spare_tie_fanout of the spares' inputs; spare outputs stay open. The
# spare flip-flops are held in reset and clocked by the unit clock of the
# clk_core unit whose register stands nearest the cluster, so that they stop
# with that unit and the tree above the unit gates stays small. All spares, and
# the tie nets, are dont_touch, so that no repair sizes, buffers or removes
# them; the tree builder frees the flip-flops while it runs (flow/cts.tcl).
# The legalizer of the next stages gives them their sites.

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Inside one of a list of {x0 y0 x1 y1 ...} boxes in um, with a margin
proc spare_in_boxes {x y boxes margin} {
    foreach {x0 y0 x1 y1} $boxes {
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} { return 1 }
    }
    return 0
}

proc spare_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} { return 0 }
    if {[$inst getPlacementStatus] ni {PLACED SUGGESTED FIRM LOCKED FIXED}} { return 0 }
    return [expr {![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]}]
}

# Index of the nearest centre and the distance to it, in dbu
proc spare_nearest {x y centres} {
    set best -1
    set best_d2 1e30
    set i 0
    foreach c $centres {
        lassign $c cx cy
        set d2 [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$d2 < $best_d2} { set best $i; set best_d2 $d2 }
        incr i
    }
    list $best [expr {sqrt($best_d2)}]
}

# Clock net of the clk_core unit whose register is nearest, and the unit
proc spare_unit_clock {x y registers} {
    set block [ord::get_db_block]
    set best_d2 1e30
    set unit ""
    foreach register $registers {
        lassign $register rx ry name
        set d2 [expr {($x - $rx) * ($x - $rx) + ($y - $ry) * ($y - $ry)}]
        if {$d2 < $best_d2} { set best_d2 $d2; set unit $name }
    }
    set gate [$block findInst $unit.u_unit_gate.u_cell]
    if {$gate eq "NULL"} { error "spares: no unit gate $unit.u_unit_gate.u_cell" }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { error "spares: the unit gate of $unit drives no net" }
    list $net $unit
}

# Places that a centre may take: inside the core, clear of macros, keep-outs,
# fences and the corridor
proc spare_places {} {
    set block [ord::get_db_block]
    lassign $::corridor corridor_bottom corridor_top
    set core [$block getCoreArea]
    set ::spare_keepouts [concat $::soft_blockages $::stage_one_fence $::stage_two_fence \
        [list [um [$core xMin]] $corridor_bottom [um [$core xMax]] $corridor_top]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::spare_keepouts [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
        }
    }
    set ::spare_core [list [expr {[um [$core xMin]] + 20}] [expr {[um [$core yMin]] + 10}] \
        [expr {[um [$core xMax]] - 20}] [expr {[um [$core yMax]] - 10}]]
}

proc spare_logic_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_is_logic $inst]} continue
        lappend points [spare_centre $inst]
    }
    return $points
}

# Centres that cover the points
proc spare_cover {points} {
    global spare_radius
    set radius [dbu $spare_radius]
    # Greedy covering
    # The logic cells are counted in bins of spare_bin, and the candidate
    # centres stand on a grid of twice that pitch where a cluster may stand.
    # Each step takes the candidate whose circle of spare_radius holds the
    # most uncovered cells (bin centres), until every bin is covered.
    global spare_bin
    set bin [dbu $spare_bin]
    set reach [expr {int(ceil(double($radius) / $bin))}]
    array set bincount {}
    foreach p $points {
        lassign $p x y
        set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
        if {[info exists bincount($key)]} { incr bincount($key) } else { set bincount($key) 1 }
    }
    array set gain {}
    array set covers {}
    lassign $::spare_core x0 y0 x1 y1
    for {set gx [expr {int([dbu $x0] / $bin)}]} {$gx * $bin <= [dbu $x1]} {incr gx 2} {
        for {set gy [expr {int([dbu $y0] / $bin)}]} {$gy * $bin <= [dbu $y1]} {incr gy 2} {
            set cx [expr {($gx + 0.5) * $bin}]
            set cy [expr {($gy + 0.5) * $bin}]
            if {[um $cx] < $x0 || [um $cx] > $x1 || [um $cy] < $y0 || [um $cy] > $y1} continue
            if {[spare_in_boxes [um $cx] [um $cy] $::spare_keepouts 12.0]} continue
            set total 0
            set list {}
            for {set dx -$reach} {$dx <= $reach} {incr dx} {
                for {set dy -$reach} {$dy <= $reach} {incr dy} {
                    if {($dx * $dx + $dy * $dy) * $bin * $bin > $radius * $radius} continue
                    set key [expr {$gx + $dx}],[expr {$gy + $dy}]
                    if {![info exists bincount($key)]} continue
                    incr total $bincount($key)
                    lappend list $key
                }
            }
            if {$total == 0} continue
            set gain($gx,$gy) $total
            set covers($gx,$gy) $list
            foreach key $list { lappend covered_by($key) $gx,$gy }
        }
    }
    foreach key [array names bincount] {
        if {![info exists covered_by($key)]} {
            error "spares: no cluster place within $spare_radius um of the cells at [um [expr {[lindex [split $key ,] 0] * $bin}]]"
        }
    }
    set centres {}
    set left [array size bincount]
    while {$left > 0} {
        set best ""
        set best_gain 0
        foreach candidate [lsort [array names gain]] {
            if {$gain($candidate) > $best_gain} { set best $candidate; set best_gain $gain($candidate) }
        }
        lassign [split $best ,] gx gy
        lappend centres [list [expr {($gx + 0.5) * $bin}] [expr {($gy + 0.5) * $bin}]]
        foreach key $covers($best) {
            if {![info exists bincount($key)]} continue
            foreach other $covered_by($key) {
                if {[info exists gain($other)]} { incr gain($other) -$bincount($key) }
            }
            unset bincount($key)
            incr left -1
        }
        unset gain($best)
        if {[llength $centres] > 200} { error "spares: more than 200 clusters for a radius of $spare_radius" }
    }
    return $centres
}

# Registers of the clk_core units, by place, for the spare flip-flops' clocks
proc spare_unit_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} continue
        if {$unit in {u_passthrough u_buf_reset u_core_reset}} continue
        if {![[$inst getMaster] isSequential]} continue
        lappend registers [concat [spare_centre $inst] $unit]
    }
    if {[llength $registers] == 0} { error "spares: no registers of a clk_core unit" }
    return $registers
}

# Clusters at the centres, tagged from first on, listed in the report file
proc spare_build {centres first file} {
    global spare_mix spare_tie_cell spare_tie_fanout spare_high_cell
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set tie_master [$db findMaster $spare_tie_cell]
    set high_master [$db findMaster $spare_high_cell]
    set registers [spare_unit_registers]
    set count 0
    set cluster $first
    foreach c [lsort -real -index 1 [lsort -real -index 0 $centres]] {
        lassign $c cx cy
        set tag [format "%02d" $cluster]
        set cells {}
        foreach {name number} $spare_mix {
            set master [$db findMaster $name]
            if {$master eq "NULL"} { error "spares: no cell $name" }
            set kind [string range $name 7 end]
            for {set n 0} {$n < $number} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${tag}_${kind}_$n]
                lappend cells $inst
            }
        }

        # Inputs tied low, at most spare_tie_fanout on each tie cell. The
        # flip-flops' clock pins are the exception: they are sinks of the
        # nearest unit's clock, so that a fix in that unit's logic can use a
        # spare flip-flop without a change to the tree.
        lassign [spare_unit_clock $cx $cy $registers] unit_clock unit
        set inputs {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[string match *dfrbp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $unit_clock
                } else {
                    lappend inputs $iterm
                }
            }
        }
        set ties {}
        for {set t 0} {$t * $spare_tie_fanout < [llength $inputs]} {incr t} {
            set tie [odb::dbInst_create $block $tie_master spare_${tag}_tie_$t]
            set net [odb::dbNet_create $block spare_${tag}_low_$t]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            foreach iterm [lrange $inputs [expr {$t * $spare_tie_fanout}] [expr {($t + 1) * $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend ties $tie
        }
        set high [odb::dbInst_create $block $high_master spare_${tag}_tiehi_0]
        set all [concat $cells $ties [list $high]]

        # Rough places; detailed placement makes them legal
        set x [expr {round($cx / $site_width) * $site_width}]
        set y [expr {round($cy / $row_height) * $row_height}]
        set width 0
        foreach inst $all { incr width [[$inst getMaster] getWidth] }
        set span [expr {$width / 3}]
        set x0 [expr {$x - $span / 2}]
        set px $x0
        set py [expr {$y - $row_height}]
        foreach inst $all {
            if {$px - $x0 > $span} { set px $x0; incr py $row_height }
            $inst setLocation $px $py
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr px [[$inst getMaster] getWidth]
        }
        puts $file [format "cluster %s %.2f %.2f cells %d ties %d clock %s" $tag [um $cx] [um $cy] [llength $cells] [llength $ties] $unit]
        incr count [llength $all]
        incr cluster
    }
    return $count
}

proc spare_clusters {} {
    global spare_radius spare_mix
    if {[llength $spare_mix] == 0} {
        puts "spares: none, as the mix is empty"
        return
    }
    spare_places
    set points [spare_logic_points]
    puts "spares: [llength $points] logic cells"
    set centres [spare_cover $points]
    set far_d 0
    foreach p $points {
        lassign [spare_nearest {*}$p $centres] i d
        if {$d > $far_d} { set far_d $d }
    }
    puts [format "spares: %d clusters, farthest cell %.1f um at global placement" [llength $centres] [um $far_d]]

    set file [open [report_file place 1_spares.rpt] w]
    set count [spare_build $centres 0 $file]
    puts $file "end spares"
    close $file
    global_connect
    puts "spares: $count cells in [llength $centres] clusters"
}

# Clusters for the cells that the repairs after global placement put beyond
# spare_bound of every cluster, such as the buffers of a long wire through a
# channel between macros; the new clusters cover those cells within
# spare_radius. Cells that legalization moved a little beyond spare_radius
# stay with their clusters, as the bound allows. A cluster's centre is the
# mean of its cells' centres, as the spare check counts it. The new clusters
# take the next tags.
proc spare_top_up {stage} {
    global spare_radius spare_bound spare_mix
    if {[llength $spare_mix] == 0} { return 0 }
    set block [ord::get_db_block]
    array set sums {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d{2,})_} [$inst getName] -> tag]} continue
        lassign [spare_centre $inst] x y
        if {![info exists sums($tag)]} { set sums($tag) {0 0 0} }
        lassign $sums($tag) sx sy n
        set sums($tag) [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    if {[array size sums] == 0} { error "spares: no cluster to top up" }
    set centres {}
    foreach tag [lsort -dictionary [array names sums]] {
        lassign $sums($tag) sx sy n
        lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    set bound [dbu $spare_bound]
    set far {}
    foreach p [spare_logic_points] {
        lassign [spare_nearest {*}$p $centres] i d
        if {$d > $bound} { lappend far $p }
    }
    set file [open [report_file place ${stage}_spares.rpt] w]
    puts $file "beyond $spare_bound um of the [llength $centres] clusters: [llength $far] logic cells"
    set count 0
    set added {}
    if {[llength $far] > 0} {
        spare_places
        set added [spare_cover $far]
        set count [spare_build $added [llength $centres] $file]
        global_connect
    }
    puts $file "end spares"
    close $file
    puts "spares: [llength $far] cells beyond $spare_bound um, $count cells in [llength $added] clusters added"
    return [llength $added]
}
