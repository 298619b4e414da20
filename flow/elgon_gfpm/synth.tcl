# Elgon-GFPM synthesis

yosys -import
source flow/lib/platform.tcl
source flow/elgon_gfpm/setup.tcl
file mkdir $build_dir $report_dir

set liberty_files [platform_liberty SS $primary_vt]
set liberty_args {}
foreach file $liberty_files { lappend liberty_args -liberty $file }
set dont_use_args {}
foreach cell $platform_dont_use { lappend dont_use_args -dont_use $cell }

# Read cells and macros as black boxes
foreach file $liberty_files { read_liberty -lib $file }
foreach macro $macro_cells { read_liberty -lib [platform_macro_liberty $macro] }

# Elaborate the RTL flat
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep the clock gates of the RTL
select -set icg t:ICG*
setattr -set keep 1 @icg
select -clear

# Map generic logic
synth -top $design -flatten -noabc
chformal -remove
opt -purge

# Name each register after the signal it holds
splitnets
yosys rename -wire t:\$*dff* t:\$*DFF*

# Record the synchronizer flops, which stay out of the scan chains. They are found by their
# source file, because renaming gives the last stage the name of the signal that it drives.
set synchronizers {}
foreach module $synchronizer_modules {
  foreach cell [split [string trim [tee -q -s result.string select -list t:\$*DFF* a:src=*/$module.sv:* %i]] "\n"] {
    lappend synchronizers [join [lrange [split $cell /] 1 end] /]
  }
}
set file [open $build_dir/synchronizers.txt w]
puts $file [join [lsort -unique $synchronizers] "\n"]
close $file
puts "synth: [llength $synchronizers] synchronizer flops"

# Map registers
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

# Map for delay with the classic mapper, then buffer and size, against the logic budget of a stage.
# The budget is the period less the scan flop and the uncertainty, which ABC does not see.
set abc_delay_ps 710
set abc_script "+strash;dch;map,-B,0.9,-D,$abc_delay_ps;topo;stime,-c;buffer,-c;upsize,-c,-D,$abc_delay_ps;dnsize,-c,-D,$abc_delay_ps"
abc -script $abc_script -D $abc_delay_ps -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args

# Clean up for the back end
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$min_buffer
tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
