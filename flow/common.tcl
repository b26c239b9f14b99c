# Views, constraints and the hand-over between layout stages

source [file join [file dirname [info script]] settings.tcl]

# A derivative's settings over the base's
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}

set build $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count $::env(THREADS)

# Liberty of the cells and macros, at the slow corner alone or at each corner
# of the settings
proc read_libraries {{corners slow}} {
    global platform_dir sram_dir macro_masters
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        lassign [dict get $::corner_views $corner] cell_view macro_view
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$options $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
        foreach master $macro_masters {
            read_liberty {*}$options $sram_dir/lib/${master}_$macro_view.lib
        }
    }
}

proc read_constraints {period {mode func}} {
    global platform_dir
    set ::core_period $period
    read_sdc constraints/$mode.sdc
    source $platform_dir/setRC.tcl
}

# Layer resistances of the technology LEF, before each extraction
# The platform's RC settings for placement write their own resistances into
# the database's layers (2 ohm a via against the LEF's 20), and extraction
# reads them from there: the routed clock tree then came out 0.06 ns early at
# the fast corner, and hold 0.03 ns better than at sign-off, whose extraction
# keeps the LEF's values.
proc restore_lef_resistances {} {
    set tech [ord::get_db_tech]
    set file [open $::platform_dir/lef/sg13g2_tech.lef]
    set lines [split [read $file] "\n"]
    close $file
    set layer NULL
    set restored 0
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^LAYER (\S+)$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^END \S+$} $line]} {
            set layer NULL
        } elseif {$layer ne "NULL" && [regexp {^RESISTANCE (RPERSQ )?([0-9.eE+-]+) ;$} $line -> unit ohms]} {
            $layer setResistance $ohms
            incr restored
        }
    }
    if {$restored < 13} { error "restore_lef_resistances: $restored layers found in the technology LEF" }
    puts "restore_lef_resistances: $restored layers"
}

# Extraction rules of one corner
# Extraction hands one set of parasitics to every corner of the session, so
# the routed repair extracts with a copy of the kit's nominal rules whose
# capacitances carry the corner's scale, as the SPEF of each corner does. The
# copy goes into the build folder. A rules line of a distance table holds the
# distance, the coupling and the fringe capacitance, and the resistance.
proc corner_rules {corner} {
    set scale [dict get $::capacitance_scales $corner]
    set path $::build/route/rules_$corner.rules
    file mkdir [file dirname $path]
    set input [open $::platform_dir/$::extraction_rules]
    set output [open $path w]
    set table 0
    set scaled 0
    foreach line [split [read $input] "\n"] {
        if {[string match "DIST count *" $line]} {
            set table 1
        } elseif {$line eq "END DIST"} {
            set table 0
        } elseif {$table && [llength $line] == 4} {
            lassign $line distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
            incr scaled
        }
        puts $output $line
    }
    close $input
    close $output
    if {$scaled < 1000} { error "corner_rules: $scaled table lines scaled in $::extraction_rules" }
    return $path
}

# Loads the database of an earlier stage, timed at the flow's period, with
# the floorplan that the macro stage derived.
proc load_stage {odb {corners slow}} {
    read_libraries $corners
    read_db $odb
    read_constraints $::flow_period
    set plan $::build/floorplan/plan.tcl
    if {[file exists $plan]} { uplevel #0 [list source $plan] }
}

proc save_stage {path} {
    file mkdir [file dirname $path]
    write_db $path.odb
    write_def $path.def
}

proc report_file {stage name} {
    set folder $::build/$stage/reports
    file mkdir $folder
    return $folder/$name
}

# Design repair with scan_en set free
# The functional constraints hold scan_en low by case analysis, and repair
# leaves the net of such a port with all its loads. Set free, it gets its
# buffer tree like any other net.
proc repair_design_with_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Stage checks
# Each stage leaves reports that scripts/check_stage.py holds to their rules.
# Every report ends with an end line, so a cut report fails there.
# Before detailed placement the cells stand off the rails, so the grid is then
# checked as at the floorplan.
proc write_stage_checks {stage folder {cells_legal 0}} {
    set block [ord::get_db_block]

    set path [report_file $folder $stage.check_setup.rpt]
    check_setup -verbose > $path
    set file [open $path a]
    puts $file "end check_setup"
    close $file

    set file [open [report_file $folder $stage.macros.rpt] w]
    set core [$block getCoreArea]
    puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
    puts $file "grid [[ord::get_db_tech] getManufacturingGrid]"
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $file "macro [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    puts $file "end macros"
    close $file

    set file [open [report_file $folder $stage.supply.rpt] w]
    set grid 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] > 0} { set grid 1 }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                puts $file "unconnected [$inst getName] [[$iterm getMTerm] getName]"
            } elseif {[$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                puts $file "wrong [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
            }
        }
    }
    if {$grid} {
        foreach name {VDD VSS} {
            set options [expr {$cells_legal ? {} : {-floorplanning}}]
            set status [expr {[catch {check_power_grid -net $name {*}$options} message] ? "fail" : "pass"}]
            puts $file "power_grid $name $status"
        }
    } else {
        puts $file "power_grid none"
    }
    puts $file "end supply"
    close $file
}

# Legal places with the corridor kept for the pass-through
# Its soft keep-out stops global placement, not the cells that repair and
# cloning add there later, and legalization moves a cell to the nearest free
# site, which is often in the empty corridor. So after a first legalization
# every cell in the corridor that is neither a fenced register nor a repeater
# goes to the nearer edge of the strip, and the cells that belong there are
# held in place while a hard blockage covers the strip for a second one.
proc legalize_outside_corridor {} {
    detailed_placement
    set block [ord::get_db_block]
    lassign $::corridor bottom top
    set bottom [dbu $bottom]
    set top [dbu $top]
    set core [$block getCoreArea]
    set held {}
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
        if {[$inst getGroup] ne "NULL" || [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
            continue
        }
        set height [expr {[$box yMax] - [$box yMin]}]
        if {[$box yMin] + $height / 2 > ($bottom + $top) / 2} {
            $inst setLocation [$box xMin] $top
        } else {
            $inst setLocation [$box xMin] [expr {$bottom - $height}]
        }
        incr moved
    }
    set blockage [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top]
    detailed_placement
    odb::dbBlockage_destroy $blockage
    foreach inst $held { $inst setPlacementStatus PLACED }
    puts "legalize_outside_corridor: $moved cells moved out, [llength $held] held in the corridor"
}
