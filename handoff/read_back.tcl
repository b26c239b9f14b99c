# Port slacks of a hand-off timing model in the small top
set handoff [file dirname [info script]]
source $handoff/port_slacks.tcl
read_liberty $::env(LIBERTY)
read_verilog $handoff/sldc_top.v
link_design sldc_top

# Clock arrivals of the block, from the report of the session that wrote the model
set file [open $::env(BLOCK_PORTS)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "clock"} continue
    lassign $line - clock mean early late
    set arrival($clock,early) $early
    set arrival($clock,late) $late
}
close $file

set core_period $::env(PERIOD)
source $handoff/sldc_top.sdc

set file [open $::env(TOP_PORTS) w]
foreach clock {clk_core clk_buf} {
    puts $file "clock $clock - $arrival($clock,early) $arrival($clock,late) -"
}
write_port_slacks $file
close $file
