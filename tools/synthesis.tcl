# Arguments from tools/synthesis.mk
lassign $argv file_list sdc out_dir threads leak_price num_windows
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Setup is built on the aged slow views; the macros come last because the first file sets the units.
set views build/views/SS_aged
set macros {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
read_liberty {*}[lsort [glob $views/asap7sc7p5t_*.lib]]
foreach macro $macros {
    read_liberty $views/${macro}_SS_aged.lib
}

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef/asap7_tech_1x_201209.lef
read_lef -library $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef -library $lef/$macro.lef
}

# CELL CHOICE
# Plain flops are limited to DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 have the same pins, so scan
# insertion can swap every register in place. DFFHQx4 has Q where SDFHx4 has QN, and the others
# are falling-edge, asynchronous or latches.
# INVx1 reaches the 70 ps slew limit at the aged corner on about 4 fF, some 15 um of placed wire,
# and layout then split every flop's output inverter with a buffer; INVx2 carries twice that.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* INVx1_*}

# Paths between registers get 5% on top of the constraints' derate, as room for what layout adds.
# The price of leakage keeps the SLVT share of cells under its cap.
set_layout_estimate -figures [list leak_price $leak_price derate 0.05]

# RTL
set list [open $file_list]
set sources {}
foreach word [split [read $list] "\n"] {
    set word [string trim $word]
    if {$word eq "" || [string match "#*" $word] || [string match "//*" $word]} continue
    lappend sources $word
}
close $list
# NUM_WINDOWS keeps the RTL's default unless a size is asked for.
if {$num_windows ne ""} {
    read_rtl -parameter NUM_WINDOWS=$num_windows
}
read_rtl -top margam_te {*}$sources

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the equivalence check and
# scan insertion find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/margam_te.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_worst_slack -max > $out_dir/slack.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/design_rules.txt

# VT MIX
# The specification caps SLVT at 35% of the cells.
set flavours [dict create R 0 L 0 SL 0]
set counted 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
        incr counted
    }
}
set share [expr {100.0 * [dict get $flavours SL] / $counted}]
set report [open $out_dir/vt.txt w]
dict for {flavour count} $flavours {
    puts $report [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $counted}]]
}
close $report
if {$share > 35.0} {
    error [format "SLVT is %.1f%% of the cells, over the cap of 35%%: raise the leakage price" $share]
}
