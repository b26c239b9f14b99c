# Power of one operating mode from the VCD of its measurement window

proc fail {text} {
  puts stderr "mode_power: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

set mode [setting POWER_MODE]
set core_period [setting POWER_CORE_PERIOD]
set buf_period [setting POWER_BUF_PERIOD]
set out [setting POWER_OUT]
set scope [setting POWER_SCOPE mode_power_tb/dut]
set min_annotated [setting POWER_MIN_ANNOTATED 95.0]
if {$mode ni {idle passthrough shift workload}} {
  fail "POWER_MODE $mode is not idle, passthrough, shift or workload"
}

set liberty [list \
  [input_file [setting PLATFORM_DIR]/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
  [input_file [setting SRAM_DIR]/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
  [input_file [setting SRAM_DIR]/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]]
set netlist [input_file [setting POWER_NETLIST]]
set spef [input_file [setting POWER_SPEF]]
set vcd [input_file [setting POWER_VCD]]
file mkdir $out

# Design at the typical corner
foreach file $liberty {
  read_liberty $file
}
read_verilog $netlist
link_design sldc_enc
read_spef $spef

# Clocks and test inputs of the mode
# Drive and load of the ports are those of the constraints' common part.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_buf -period $buf_period [get_ports clk_buf]
set_propagated_clock [all_clocks]
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Activity
read_vcd -scope $scope $vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set channel [open $out/annotation.rpt w]
puts $channel $annotation
close $channel

# Every pin is counted once, under the origin of its activity.
set pins_vcd 0
set pins_all 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    incr pins_all $count
    if {$origin eq "vcd"} {
      set pins_vcd $count
    }
  }
}
if {$pins_all == 0} {
  fail "the annotation report lists no pins"
}
set annotated [expr {100.0 * $pins_vcd / $pins_all}]
puts [format "mode_power: the VCD annotates %d of %d pins (%.2f %%)" $pins_vcd $pins_all $annotated]
if {$annotated < $min_annotated} {
  fail [format "the VCD annotates %.2f %% of the pins, less than %.1f %%" $annotated $min_annotated]
}

# Totals
report_power > $out/power.rpt
report_power -digits 6

array set no_keys {}
set scene [sta::parse_scene no_keys]
set design [sta::design_power $scene]
set groups {total sequential combinational clock macro pad}
foreach group $groups index {0 4 8 12 16 20} {
  lassign [lrange $design $index [expr {$index + 3}]] internal switching leakage total
  set power($group) [list $internal $switching $leakage $total]
}

# Each leaf instance, in the columns of the sign-off's table
set channel [open $out/instances.tsv w]
puts $channel [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
foreach cell [get_cells *] {
  set instance [get_full_name $cell]
  set values [sta::instance_power $cell $scene]
  foreach value $values {
    if {![string is double -strict $value] || $value != $value} {
      fail "instance $instance has power $value"
    }
  }
  set name [string map {\\ ""} $instance]
  puts $channel [join [concat $name [get_property $cell ref_name] $values] "\t"]
}
close $channel

# Figures in mW
proc milliwatts {value} {
  return [format %.9g [expr {1000.0 * $value}]]
}
lassign $power(total) internal switching leakage total
set figures [list \
  "\"power_mw\": [milliwatts $total]" \
  "\"internal_power_mw\": [milliwatts $internal]" \
  "\"switching_power_mw\": [milliwatts $switching]" \
  "\"leakage_power_mw\": [milliwatts $leakage]" \
  "\"clock_power_mw\": [milliwatts [lindex $power(clock) 3]]" \
  "\"sequential_power_mw\": [milliwatts [lindex $power(sequential) 3]]" \
  "\"combinational_power_mw\": [milliwatts [lindex $power(combinational) 3]]" \
  "\"macro_power_mw\": [milliwatts [lindex $power(macro) 3]]" \
  "\"pad_power_mw\": [milliwatts [lindex $power(pad) 3]]"]
set channel [open $out/report.json w]
puts $channel "\{"
puts $channel "  \"mode\": \"$mode\","
puts $channel "  \"clk_core_ns\": $core_period,"
puts $channel "  \"clk_buf_ns\": $buf_period,"
puts $channel "  \"netlist\": \"$netlist\","
puts $channel "  \"spef\": \"$spef\","
puts $channel "  \"vcd\": \"$vcd\","
puts $channel "  \"pins_annotated\": $pins_vcd,"
puts $channel "  \"pins\": $pins_all,"
puts $channel "  \"figures\": \{"
puts $channel "    [join $figures ",\n    "]"
puts $channel "  \}"
puts $channel "\}"
close $channel
puts "mode_power: $mode [milliwatts $total] mW"
exit 0
