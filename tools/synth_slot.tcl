# Synthesis of the slot around the hardened encoder, run as: gatesyn tools/synth_slot.tcl key=value ..
# The encoder is a cell of its hand-off model here, so only the slot's own
# RTL is read.
foreach word $argv {
    set at [string first = $word]
    set option([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {top platform block_lib block_lef files out core_period threads} {
    if {![info exists option($key)]} { error "synth_slot.tcl: $key=... is missing" }
}
set out $option(out)
file mkdir $out
set_thread_count $option(threads)

# Libraries: the cells' slow Liberty first, then the encoder's slow model
read_liberty $option(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $option(block_lib)
read_lef -tech $option(platform)/lef/sg13g2_tech.lef
read_lef -library $option(platform)/lef/sg13g2_stdcell.lef
# An early run has the encoder's ports alone, and no abstract.
if {$option(block_lef) ne "none"} { read_lef -library $option(block_lef) }

# The encoder's own cell choices
set_dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp* sg13g2_sdfbbp*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend files $line }
}
close $list
read_rtl -top $option(top) {*}$files
link_design $option(top)

set gates [get_cells -hierarchical *.u_cell]
if {[llength $gates] == 0} { error "synth_slot.tcl: no clock gate cell found" }
set_dont_touch $gates
set blocks [get_cells u_enc]
if {[llength $blocks] != 1 || [get_property $blocks ref_name] ne "sldc_enc"} {
    error "synth_slot.tcl: u_enc is not one instance of the encoder's model"
}

set core_period $option(core_period)
read_sdc -read_dir /opt/signoff constraints/slot/func.sdc

synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 4 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/$option(top).v
