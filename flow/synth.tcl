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

# coarse synthesis
# These are the steps of yosys's synth, written out so that every register keeps its own flop and
# name for the comparison with the RTL. The register passes run with -keepdc, so that a register that
# is constant after its first clock or that repeats another is not folded or merged. FSM extraction is
# left out because it recodes the pilot unit's reference kind, which has no reset, to one-hot.
yosys proc
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc

# register arrays
# memory_dff would move the lane phase registers behind the sine tables, and opt_mem_widen would join
# the words of the output derotator's arrays, so neither runs
opt_mem
opt_mem_priority
opt_mem_feedback
opt_clean
memory_share -nowiden
memory_collect
opt_clean

# fine synthesis
opt -fast -full -keepdc
memory_map
opt -full -keepdc
set adder_args {}
foreach map_file $adder_maps {
    lappend adder_args -map $map_file
}
techmap -map +/techmap.v {*}$adder_args
opt -fast -keepdc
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
# map takes no -D: its load-independent model reads about half the Liberty delay, so the target
# would let it slow the critical cones. It maps for the best delay and recovers area under it, and
# the sizing steps, which time with the Liberty tables, work to the target.
abc -liberty $slow_cell_lib {*}$dont_use_args -constr $constraints \
    -script "+strash;dch;map -B 0.9;topo;buffer -c;upsize -c -D $abc_delay_target;dnsize -c -D $abc_delay_target;stime -c"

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
