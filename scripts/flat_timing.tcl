# Timing of the slot in one mode and corner, flat through the encoder or with its model

proc fail {text} {
    puts stderr "flat_timing: $text"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# OpenSTA's with_output_to_variable runs its body outside the caller's
# variables and drops any error, so the text is taken here instead.
proc output_of {body} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $body} result options]
    set text [sta::redirect_string_end]
    if {$code} { return -options $options $result }
    return $text
}

proc input_file {path} {
    if {![file isfile $path] || ![file readable $path]} { fail "missing file $path" }
    return $path
}

set view [setting FLAT_VIEW]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top [setting FLAT_TOP]
set block [setting FLAT_INSTANCE]
set block_views [setting FLAT_BLOCK_VIEWS]
set report [setting FLAT_REPORT]
if {$view ni {flat model}} { fail "FLAT_VIEW $view is not flat or model" }
if {$mode ni {func shift}} { fail "FLAT_MODE $mode is not func or shift" }
if {$view eq "model" && $mode ne "func"} { fail "the encoder's models are of the functional mode only" }

# Libraries of the corner
array set cell_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
array set parent_extraction {slow slow typical nominal fast fast}
if {![info exists cell_corner($corner)]} { fail "FLAT_CORNER $corner is not slow, typical or fast" }

read_liberty [input_file [setting PLATFORM_DIR]/lib/sg13g2_stdcell_$cell_corner($corner).lib]
if {$view eq "flat"} {
    foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_liberty [input_file [setting SRAM_DIR]/lib/${macro}_$sram_corner($corner).lib]
    }
} else {
    read_liberty [input_file $block_views/sldc_enc_$corner.lib]
}

# Netlists
read_verilog [input_file [setting FLAT_PARENT_NETLIST]]
if {$view eq "flat"} {
    read_verilog [input_file $block_views/sldc_enc.v]
}
link_design $top
set block_cell [get_cells -quiet $block]
if {[llength $block_cell] != 1 || [get_property $block_cell ref_name] ne "sldc_enc"} {
    fail "$block is not one instance of sldc_enc in $top"
}

# Parasitics
# A net of the SPEF that matches no net of the netlist is only a warning of
# the reader, so every warning it gives fails the run.
set parent_spef [input_file [setting FLAT_PARENT_DIR]/$parent_extraction($corner).spef]
set spef_messages {}
set text [output_of { read_spef $parent_spef }]
lappend spef_messages {*}[lsearch -all -inline [split $text \n] *Warning*]
if {$view eq "flat"} {
    set block_spef [input_file $block_views/sldc_enc_$corner.spef]
    set text [output_of { read_spef -path $block $block_spef }]
    lappend spef_messages {*}[lsearch -all -inline [split $text \n] *Warning*]
}

# Annotation
# A driver whose net has no load is left out of every extraction, so it may
# stay unannotated. Every other driver and load must have parasitics.
set text [output_of { report_parasitic_annotation -report_unannotated }]
set dangling 0
set unannotated {}
set partial {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        # A port's net carries the port's name, and a pin with no net is
        # found as NULL.
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set nets [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set nets [get_nets -quiet $name]
        } else {
            fail "annotation report names $name, which is not found"
        }
        set loads 0
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_full_name $other] ne $name && [get_property $other direction] ne "output"} {
                    incr loads
                }
            }
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads == 0} { incr dangling } else { lappend unannotated $name }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    }
}

set file [open $report w]
puts $file "flat_timing view $view mode $mode corner $corner top $top instance $block"
puts $file "file parent_netlist [file normalize [setting FLAT_PARENT_NETLIST]]"
puts $file "file parent_spef [file normalize $parent_spef]"
if {$view eq "flat"} {
    puts $file "file block_netlist [file normalize $block_views/sldc_enc.v]"
    puts $file "file block_spef [file normalize $block_spef]"
    puts $file "file block_constraints [file normalize $block_views/sldc_enc_func.sdc]"
} else {
    puts $file "file block_model [file normalize $block_views/sldc_enc_$corner.lib]"
}
puts $file "annotation spef_warnings [llength $spef_messages] unannotated [llength $unannotated]\
    partial [llength $partial] dangling $dangling"
foreach line [lrange $spef_messages 0 19] { puts $file "spef_warning $line" }
foreach name [lrange $unannotated 0 19] { puts $file "unannotated $name" }
foreach name [lrange $partial 0 19] { puts $file "partial $name" }
flush $file
if {[llength $spef_messages] || [llength $unannotated] || [llength $partial]} {
    close $file
    fail "parasitics do not match the netlists: [llength $spef_messages] SPEF warnings,\
        [llength $unannotated] unannotated and [llength $partial] partly annotated drivers"
}

# Constraints of the mode, with the clock trees built
set ::clock_tree_built 1
if {$mode eq "func"} { set core_period [setting FLAT_CORE_PERIOD] }
read_sdc [input_file [setting FLAT_CONSTRAINTS]/$mode.sdc]

# The slot's own budgets count from the register nearest the mean arrival of
# all registers in the session, which the flat design takes from the encoder.
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin_name
        puts $file "slot_reference $clock $pin_name"
    }
}

# Clock arrivals
# Each clock's reference register of the encoder's port budgets is the one
# that the hand-off constraints name.
proc arrival_line {kind pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { fail "no clock arrival at [get_full_name $pin]" }
    format "arrival %s %s %.4f %.4f" $kind [get_full_name $pin] $early $late
}

if {$view eq "flat"} {
    set sdc [open [input_file $block_views/sldc_enc_func.sdc]]
    set text [read $sdc]
    close $sdc
    foreach clock {clk_core clk_buf} {
        set pattern "-clock \\\[get_clocks \\{$clock\\}\\\].*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]"
        set names [lsort -unique [lmap {whole name} [regexp -all -inline -line -- $pattern $text] { set name }]]
        if {[llength $names] != 1} { fail "the hand-off constraints name [llength $names] reference pins of $clock" }
        set pin [get_pins -quiet $block/[lindex $names 0]]
        if {[llength $pin] != 1} { fail "reference pin $block/[lindex $names 0] of $clock is not in the netlist" }
        puts $file "reference $clock [get_full_name $pin]"
        puts $file [arrival_line reference $pin]
    }
}

set slices {u_input_slice clk_core u_output_slice clk_core u_launch clk_buf u_capture clk_buf}
proc under {prefix objects} {
    lmap object $objects {
        set name [get_full_name $object]
        if {[string first $prefix. $name] != 0 && [string first $prefix/ $name] != 0} continue
        set object
    }
}

set registers [all_registers -clock_pins]
foreach {slice clock} $slices {
    set cells [under $slice [get_cells *]]
    if {![llength $cells]} { fail "no cell of $slice in $top" }
    set slice_cells($slice) $cells
    set clock_pins [under $slice $registers]
    if {![llength $clock_pins]} { fail "no register of $slice in $top" }
    puts $file "slice $slice $clock registers [llength $clock_pins]"
    foreach pin $clock_pins { puts $file [arrival_line register $pin] }
    foreach pin [get_pins -quiet -of_objects $cells -filter "name == CLK"] {
        if {$pin ni $clock_pins} { puts $file [arrival_line gate $pin] }
    }
}
flush $file

# Worst slack by path group
proc path_slack {paths} {
    if {![llength $paths]} { return none }
    format %.4f [get_property [lindex $paths 0] slack]
}

proc path_line {kind paths} {
    if {![llength $paths]} { return "$kind none" }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} { set path $other }
    }
    format "%s %.4f %s %s" $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach group [lsort [sta::path_group_names]] {
    set setup [path_slack [find_timing_paths -path_group [list $group] -path_delay max]]
    set hold [path_slack [find_timing_paths -path_group [list $group] -path_delay min]]
    puts $file "group [string map {" " _} $group] setup $setup hold $hold"
}
puts $file [path_line "worst setup" [find_timing_paths -path_delay max]]
puts $file [path_line "worst hold" [find_timing_paths -path_delay min]]
puts $file [path_line "scan_in hold" [find_timing_paths -from [get_ports scan_in*] -path_delay min]]
puts $file [path_line "scan_in setup" [find_timing_paths -from [get_ports scan_in*] -path_delay max]]
flush $file

foreach delay {max min} {
    puts $file "record worst $delay"
    puts $file [output_of {
        report_checks -path_delay $delay -format full_clock_expanded -fields {input_pins} -digits 4
    }]
    puts $file "end record"
}

# Boundary paths of the functional mode
# In the model a pin of the encoder that takes data ends its path, so the
# pin is named as the endpoint there and as a point on the way in the flat
# design.
if {$mode eq "func"} {
    set stream_in {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser s_axis_tvalid}
    set stream_out {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}
    set groups [list \
        input_stream u_input_slice in $stream_in \
        s_axis_tready u_input_slice out s_axis_tready \
        output_stream u_output_slice out $stream_out \
        m_axis_tready u_output_slice in m_axis_tready \
        pass_in u_launch in {pt_in_data* pt_in_valid} \
        pass_out u_capture out {pt_out_data* pt_out_valid}]

    proc boundary_spec {slice direction pins} {
        global view slice_cells
        if {$direction eq "in"} {
            set side [expr {$view eq "model" ? "-to" : "-through"}]
            return [list -from $slice_cells($slice) $side $pins]
        }
        return [list -through $pins -to $slice_cells($slice)]
    }

    foreach {group slice direction names} $groups {
        set pins [get_pins [lmap name $names { string cat $block/ $name }]]
        set spec [boundary_spec $slice $direction $pins]
        puts $file "boundary $group $slice $direction pins [llength $pins]"
        foreach delay {max min} {
            set paths [find_timing_paths {*}$spec -path_delay $delay]
            if {![llength $paths]} { fail "no $delay path of the boundary group $group" }
            puts $file "path $group $delay"
            puts $file [output_of {
                report_checks {*}$spec -path_delay $delay -format full_clock_expanded -fields {input_pins} -digits 4
            }]
            puts $file "end path"
        }

        # The worst setup path through each pin, for the budgets
        if {$view eq "flat" && $corner eq "slow"} {
            foreach pin [lsort -dictionary [lmap pin $pins { get_full_name $pin }]] {
                set pin_spec [boundary_spec $slice $direction [get_pins $pin]]
                if {![llength [find_timing_paths {*}$pin_spec -path_delay max]]} {
                    puts $file "pin $group $pin none"
                    continue
                }
                puts $file "pin $group $pin max"
                puts $file [output_of {
                    report_checks {*}$pin_spec -path_delay max -format full_clock_expanded -fields {input_pins} -digits 4
                }]
                puts $file "end path"
            }
        }
        flush $file
    }
}

puts $file [format "run seconds %.0f memory_mb %.0f" [sta::elapsed_run_time] [expr {[sta::memory_usage] / 1e6}]]
puts $file "end report"
close $file
