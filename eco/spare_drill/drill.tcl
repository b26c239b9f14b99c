# Metal-only ECO on the spare cells, by a recipe, on the routed base database
source [file join [file dirname [info script]] .. .. flow common.tcl]
set input $::env(DRILL_INPUT)
set recipe_path $::env(DRILL_RECIPE)
set folder $::env(DRILL_OUT)
file mkdir $folder

set ::clock_tree_built 1
load_stage $input
set block [ord::get_db_block]

proc drill_fail {message} {
    error "spare_drill: $message"
}

# Netlist names
# The database keeps the brackets of register names escaped, while the
# netlist and the recipe write them plain.
proc plain_name {name} { string map {\\[ [ \\] ]} $name }

set cells {}
foreach inst [$block getInsts] {
    dict set cells [plain_name [$inst getName]] $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {hypot($ax - $bx, $ay - $by)}
}

# Cells before the edit
# Every cell, fill included, keeps its master, place, orientation and status.
proc cell_record {block} {
    set record {}
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}
set start_cells [cell_record $block]

# Recipe
set spares {}
set joins {}
set links {}
set moves {}
set clocks {}
set file [open $recipe_path]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} continue
    set where "$recipe_path:$number"
    if {[llength $words] != 3} { drill_fail "$where: three words expected, not '[string trim $line]'" }
    lassign $words verb first second
    switch -- $verb {
        spare {
            if {[dict exists $spares $first]} { drill_fail "$where: $first is named twice" }
            dict set spares $first $second
        }
        join { lappend joins [list $first $second $where] }
        link { lappend links [list $first $second $where] }
        move { lappend moves [list $first $second $where] }
        clock { lappend clocks [list $first $second $where] }
        default { drill_fail "$where: unknown verb $verb" }
    }
}
close $file
if {[dict size $spares] == 0} { drill_fail "$recipe_path names no spare" }

proc split_pin {word where} {
    set at [string last / $word]
    if {$at < 1 || $at == [string length $word] - 1} { drill_fail "$where: $word is not CELL/PIN" }
    list [string range $word 0 $at-1] [string range $word $at+1 end]
}

proc role_pin {word where} {
    lassign [split_pin $word $where] role pin
    if {![dict exists $::spares $role]} { drill_fail "$where: $role is no spare of the recipe" }
    list $role $pin
}

# The cell that buffers a port: the one load of an input port's net, or the
# one driver of an output port's net
proc port_buffer {port where} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { drill_fail "$where: no port $port" }
    set direction [$bterm getIoType]
    set found {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} { drill_fail "$where: port $port has [llength $found] buffers, not one" }
    return [lindex $found 0]
}

# An existing pin, by its netlist name, or as port:NAME/PIN on the cell that
# buffers a port, whose generated name a new base may change
proc cell_pin {word where} {
    lassign [split_pin $word $where] name pin
    if {[string match port:* $name]} {
        set inst [port_buffer [string range $name 5 end] $where]
        set name [plain_name [$inst getName]]
    } elseif {[dict exists $::cells $name]} {
        set inst [dict get $::cells $name]
    } else {
        drill_fail "$where: no cell $name in the routed netlist"
    }
    if {[string match spare_* $name]} { drill_fail "$where: $name is a spare, which the recipe names by role" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { drill_fail "$where: $name has no pin $pin" }
    return $iterm
}

# Anchors
# A spare serves the logic whose pins it joins or takes over, or whose clock
# it takes, and the anchor is the mean of those cells' centres. A spare that
# only links to other spares takes the mean of theirs once they are chosen.
set anchor_points {}
foreach entry $joins {
    lassign $entry first second where
    lassign [role_pin $first $where] role pin
    dict lappend anchor_points $role [centre [[cell_pin $second $where] getInst]]
}
foreach entry $moves {
    lassign $entry first second where
    lassign [role_pin $second $where] role pin
    dict lappend anchor_points $role [centre [[cell_pin $first $where] getInst]]
}
foreach entry $links {
    lassign $entry first second where
    role_pin $first $where
    role_pin $second $where
}
foreach entry $clocks {
    lassign $entry role second where
    if {![dict exists $spares $role]} { drill_fail "$where: $role is no spare of the recipe" }
    dict lappend anchor_points $role [centre [[cell_pin $second $where] getInst]]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        lassign $point px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Free spares by kind
# A spare is free while each of its inputs, the flip-flop's clock aside, is
# on a net driven by a tie cell of its cluster and no output has a net.
proc tie_cluster {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        set driver [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && [regexp {^spare_(\d+)_tie_\d+$} $driver -> cluster]} { return $cluster }
    }
    return ""
}

set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_(.+)_(\d+)$} $name -> cluster kind index]} continue
    if {$kind in {tie tiehi}} continue
    set open 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set open 0 }
        if {[$iterm isInputSignal] && [tie_cluster $net] ne $cluster} { set open 0 }
    }
    if {$open} { dict lappend free $kind $inst }
}

# Choice of spares
# Each role takes the nearest free spare of its kind, within spare_bound of
# its anchor. Roles with pins of their own choose first, in recipe order.
# A role that finds none leaves the recipe short, and nothing is edited.
set bound [dbu $spare_bound]
set order [concat [lmap role [dict keys $spares] { if {![dict exists $anchor_points $role]} continue; set role }] \
    [lmap role [dict keys $spares] { if {[dict exists $anchor_points $role]} continue; set role }]]
set chosen {}
set anchors {}
set taken {}
set short {}
foreach role $order {
    set kind [dict get $spares $role]
    if {[dict exists $anchor_points $role]} {
        set anchor [mean [dict get $anchor_points $role]]
    } else {
        set points {}
        foreach entry $links {
            lassign $entry first second
            set ends [list [lindex [split_pin $first -] 0] [lindex [split_pin $second -] 0]]
            if {$role ni $ends} continue
            foreach other $ends {
                if {$other ne $role && [dict exists $chosen $other]} { lappend points [centre [dict get $chosen $other]] }
            }
        }
        if {[llength $points] == 0} { drill_fail "$role joins no pin and links to no chosen spare" }
        set anchor [mean $points]
    }
    dict set anchors $role $anchor
    set best ""
    set best_distance 1e30
    foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
        if {[dict exists $taken [$inst getName]]} continue
        set d [distance $anchor [centre $inst]]
        if {$d < $best_distance} { set best $inst; set best_distance $d }
    }
    if {$best eq "" || $best_distance > $bound} {
        dict lappend short $kind $role
        continue
    }
    dict set chosen $role $best
    dict set taken [$best getName] $role
}

if {[dict size $short] > 0} {
    set lines {}
    dict for {kind roles} $short {
        set wanted [llength [lmap role [dict keys $spares] { if {[dict get $spares $role] ne $kind} continue; set role }]]
        set near {}
        foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
            set d 1e30
            foreach role [dict keys $spares] {
                if {[dict get $spares $role] ne $kind || ![dict exists $anchors $role]} continue
                set d [expr {min($d, [distance [dict get $anchors $role] [centre $inst]])}]
            }
            if {$d <= $bound} { lappend near [format "%s %.1f um" [$inst getName] [um $d]] }
        }
        lappend lines [format "%s: %d wanted, %d free within %.1f um (%s); short for %s" $kind $wanted \
            [llength $near] $spare_bound [join $near ", "] [join $roles ", "]]
    }
    puts "spare_drill: [join $lines "\nspare_drill: "]"
    drill_fail "the recipe cannot be made from the spares"
}

# Fanout limit of the cells' Liberty, which every joined net keeps
set liberty $platform_dir/lib/sg13g2_stdcell_[lindex [dict get $corner_views slow] 0].lib
set file [open $liberty]
set text [read $file]
close $file
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> max_fanout]} { drill_fail "no default_max_fanout in $liberty" }

# Lowered limit for the refusal test
# DRILL_MAX_FANOUT may lower the limit, never raise it, so that a bad case
# can leave a clock tree without room. The drill itself keeps the Liberty's.
if {[info exists ::env(DRILL_MAX_FANOUT)]} {
    set lowered $::env(DRILL_MAX_FANOUT)
    if {![string is integer -strict $lowered] || $lowered < 1 || $lowered > $max_fanout} {
        drill_fail "DRILL_MAX_FANOUT is '$lowered', not a whole number from 1 to the Liberty's $max_fanout"
    }
    puts "spare_drill: fanout limit $lowered by DRILL_MAX_FANOUT, in place of the Liberty's $max_fanout"
    set max_fanout $lowered
}

# Routing settings of the flow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Edit
# Each chosen spare leaves its tie nets, and its pins are joined as the
# recipe says. The spares and the tie nets are dont_touch, which stops a
# change of their connections, so that is lifted for the edit and restored
# after the route.
set touched {}
proc touch {net} {
    if {$net eq "NULL"} return
    if {[$net getSigType] eq "CLOCK"} { drill_fail "the edit reaches the clock net [$net getName]" }
    dict set ::touched [$net getName] $net
}

# A clock net, which only the clock verb may edit
proc touch_clock {net} {
    if {$net eq "NULL"} return
    dict set ::touched [$net getName] $net
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    return $loads
}

set released {}
dict for {role inst} $chosen {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [tie_cluster $net] ne "" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set released [$net getName] $net
        }
    }
}

# Output pin of a spare and its net, made when first asked for
proc spare_net {role pin where} {
    set inst [dict get $::chosen $role]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { drill_fail "$where: $role/$pin is no output of [[$inst getMaster] getName]" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name drill_$role
        if {[$::block findNet $name] ne "NULL"} { drill_fail "$where: a net $name exists already" }
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
        touch $net
    }
    return $net
}

proc spare_input {role pin where} {
    set inst [dict get $::chosen $role]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} { drill_fail "$where: $role/$pin is no input of [[$inst getMaster] getName]" }
    set net [$iterm getNet]
    if {[tie_cluster $net] eq ""} {
        drill_fail "$where: $role/$pin is connected twice"
    }
    touch $net
    $iterm disconnect
    return $iterm
}

set edits {}
foreach entry $joins {
    lassign $entry first second where
    lassign [role_pin $first $where] role pin
    set net [[cell_pin $second $where] getNet]
    if {$net eq "NULL"} { drill_fail "$where: $second has no net" }
    set iterm [spare_input $role $pin $where]
    touch $net

    # The core reset tree is kept from repairs, and a join to it lifts that
    # mark for the edit alone.
    set kept [$net isDoNotTouch]
    if {$kept} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$kept} { $net setDoNotTouch 1 }
    lappend edits "join $role/$pin [$net getName]"
}
foreach entry $links {
    lassign $entry first second where
    lassign [role_pin $first $where] from from_pin
    lassign [role_pin $second $where] to to_pin
    set net [spare_net $from $from_pin $where]
    set iterm [spare_input $to $to_pin $where]
    $iterm connect $net
    lappend edits "link $from/$from_pin $to/$to_pin [$net getName]"
}
# Clock of a spare flip-flop
# The spare flip-flops are clocked by the unit clock of the unit nearest to
# their cluster, which is another unit's clock wherever the fix is made. The
# clock verb takes the flip-flop's clock pin off that net and onto the tree of
# the register that it names: the register's own leaf net, or, where that is
# full, the nearest net above it through the tree's buffers with room under
# the fanout limit. The spare then stops and runs with that register.
foreach entry $clocks {
    lassign $entry role second where
    set inst [dict get $chosen $role]
    set iterm ""
    foreach candidate [$inst getITerms] {
        if {[[$candidate getMTerm] getSigType] eq "CLOCK"} { set iterm $candidate }
    }
    if {$iterm eq ""} { drill_fail "$where: $role ([[$inst getMaster] getName]) has no clock pin" }
    set register_pin [cell_pin $second $where]
    if {[[$register_pin getMTerm] getSigType] ne "CLOCK"} { drill_fail "$where: $second is no clock pin" }
    set net [$register_pin getNet]
    if {$net eq "NULL"} { drill_fail "$where: $second has no net" }
    set path [$net getName]
    while {[input_loads $net] >= $max_fanout} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            drill_fail "$where: no net of the tree above $second has room under the fanout limit ($path)"
        }
        set net [[$driver findITerm A] getNet]
        lappend path [$net getName]
    }
    set old [$iterm getNet]
    touch_clock $old
    touch_clock $net
    $iterm disconnect
    $iterm connect $net
    lappend edits "clock $role/[[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]"
}
foreach entry $moves {
    lassign $entry first second where
    lassign [role_pin $second $where] role pin
    set iterm [cell_pin $first $where]
    if {![$iterm isInputSignal]} { drill_fail "$where: $first is no input" }
    set old [$iterm getNet]
    touch $old
    set net [spare_net $role $pin $where]
    $iterm disconnect
    $iterm connect $net
    lappend edits "move $first [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]"
}

# Fanout
# A joined net must stay within the cells' Liberty limit of fanout.
set fanouts {}
dict for {name net} $touched {
    set loads [input_loads $net]
    dict set fanouts $name $loads
    if {$loads > $max_fanout} { drill_fail "$name has $loads loads, over the fanout limit of $max_fanout" }
}

# Wires of the touched nets
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "spare_drill: [dict size $touched] nets to route again"
global_route -end_incremental

# Detailed route
# Antennas are cured by metal bridges alone, since a diode or repeater would
# add a cell. The router writes the violations that it leaves to its report,
# which stays empty when the route is clean.
set violations_file $folder/violations.rpt
detailed_route -output_drc $violations_file -bridge_antennas -verbose 1
if {![file exists $violations_file]} { drill_fail "the router wrote no $violations_file" }
set markers [expr {[file size $violations_file] > 0}]
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file $folder/antennas.rpt]

foreach inst [dict values $chosen] { $inst setDoNotTouch 1 }
foreach net [dict values $released] { $net setDoNotTouch 1 }

# Cells after the route
# Only connections and wires may differ from the base.
set end_cells [cell_record $block]
set cell_faults {}
dict for {name record} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend cell_faults "removed $name"
    } elseif {[dict get $end_cells $name] ne $record} {
        lappend cell_faults "changed $name: $record to [dict get $end_cells $name]"
    }
}
dict for {name record} $end_cells {
    if {![dict exists $start_cells $name]} { lappend cell_faults "added $name [lindex $record 0]" }
}
set fill 0
dict for {name record} $end_cells {
    if {[lsearch -exact $filler_cells [lindex $record 0]] >= 0} { incr fill }
}

# Report
set file [open $folder/drill.rpt w]
puts $file "input $input"
puts $file "recipe $recipe_path"
foreach role $order {
    set inst [dict get $chosen $role]
    puts $file [format "spare %s %s %s %.1f" $role [dict get $spares $role] [$inst getName] \
        [um [distance [dict get $anchors $role] [centre $inst]]]]
}
foreach edit $edits { puts $file $edit }
dict for {name net} $touched {
    puts $file "rerouted $name [dict get $fanouts $name]"
}
puts $file "cells [dict size $end_cells]"
puts $file "fill $fill"
puts $file "cell_faults [llength $cell_faults]"
foreach fault $cell_faults { puts $file "  $fault" }
puts $file "markers_file [expr {$markers ? "not empty" : "empty"}]"
puts $file "wiring_faults $wiring_faults"
puts $file "antenna_violations $antennas"
puts $file "end drill"
close $file

# Pins on the drill's paths, for the timing reports
set file [open $folder/drill_pins.txt w]
foreach inst [dict values $chosen] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            puts $file "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
}
close $file

set faults {}
if {[llength $cell_faults]} { lappend faults "[llength $cell_faults] cells changed" }
if {$markers} { lappend faults "router markers in $violations_file" }
if {$wiring_faults} { lappend faults "$wiring_faults wiring faults" }
if {$antennas} { lappend faults "$antennas antenna violations" }
if {[llength $faults]} { drill_fail [join $faults ", "] }

# Database and netlist
save_stage $folder/drill
write_verilog $folder/drill.v

# Parasitics of the new wires
# The database is saved first, as extraction drops the router's patches. As
# in the flow, the nominal rules give both corners, with 12% more capacitance
# at the slow one and 12% less at the fast one.
restore_lef_resistances
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $folder/nominal.spef
set file [open $folder/nominal.spef]
set text [read $file]
close $file
if {[string first "*C_UNIT 1 PF" $text] < 0} { drill_fail "no *C_UNIT 1 PF line in $folder/nominal.spef" }
foreach {corner scale} $capacitance_scales {
    set file [open $folder/$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
}

# Stage checks on the extracted wires
read_spef $folder/slow.spef
write_stage_checks 3_detail_route drill 1
