yosys -import
package require json

source flow/settings.tcl
file mkdir $build_dir $report_dir

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

set include_args {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach folder [dict get $design inc] {
        lappend include_args -I $folder
    }
}
set define_args {}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    foreach define [dict get $design defines] {
        lappend define_args -D $define
    }
}

# kit cells and macros as black boxes
read_liberty -lib -overwrite -setattr liberty_cell $slow_cell_lib
foreach master [list $delay_master $history_master] {
    read_liberty -lib -overwrite -setattr liberty_cell $views_dir/${master}_TT_1p8V_25C_aged.lib
}

read_slang --top $top --threads $threads --ignore-assertions {*}$include_args {*}$define_args {*}[dict get $design files]
hierarchy -check -top $top
# initial values have no meaning in silicon, and the flop mapping cannot keep them
setattr -unset init

# generic synthesis
# yosys's own Kogge-Stone carry map and Booth multipliers keep the adder chains short at the slow corner,
# and the generic ABC pass is skipped so that mapping happens once, against the aged view
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
select -assert-none t:$*dlatch* t:$*DLATCH*
opt_clean -purge

# register names
splitnets
yosys rename -wire t:*DFF*

# cell mapping
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_cell_lib {*}$dont_use_args
opt

setundef -zero
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load 5"
close $channel
# ABC's classic delay mapper gives far shorter paths at the slow corner than its default script,
# for more and smaller cells
abc -liberty $slow_cell_lib {*}$dont_use_args -constr $constraints \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf {*}$port_buffer

# checks and reports
check -assert -mapped
select -assert-none t:sky130_fd_sc_hd__dlx* t:sky130_fd_sc_hd__dlr*
set stat_args [list -liberty $slow_cell_lib]
foreach master [list $delay_master $history_master] {
    lappend stat_args -liberty $views_dir/${master}_TT_1p8V_25C_aged.lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
