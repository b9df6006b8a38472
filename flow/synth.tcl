# Synthesis of bpu with Yosys, flat, onto the kit's slow-corner cells.

yosys -import
source flow/config.tcl
set build $::env(FLOW_BUILD)
set lib_dir $kit(dir)/lib/NLDM

set cell_libs {}
foreach vt $synth(vt) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_$kit(corner)_nldm_*.lib.gz]
  }
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_$kit(corner)_nldm_*.lib]
}
set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $synth(vt) 0]VT_$kit(corner)_nldm_*.lib] 0]

set dont_use {}
foreach pattern $synth(dont_use) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}

# Kit cells and macros as black boxes
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $kit(macros) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# RTL
read_slang --std 1364-2005 --top $synth(top) {*}$::env(DESIGN_FILES)
hierarchy -check -top $synth(top)

# Generic synthesis. FSM recoding is off so that state registers keep their
# names and bits. Adders take the Kogge-Stone carry map, not the kit's full
# and half adder cells.
synth -top $synth(top) -flatten -nofsm -run :fine
synth -top $synth(top) -flatten -nofsm -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Register names follow the RTL's, for the equivalence proof
splitnets
yosys rename -wire -suffix _reg t:*DFF*
select -assert-none t:*DLATCH* t:\$dlatch*

# Flops, then logic timed against the core clock
dfflibmap -liberty $flop_lib {*}$dont_use
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth(driver)"
puts $file "set_load $synth(load)"
close $file

set abc_script "+strash;&get -n;&fraig -x;&put;scorr;dc2;dretime;strash;&get -n;&dch -f;&nf {D};&put;buffer;upsize {D};dnsize {D};stime -p"
abc -script $abc_script {*}$liberty {*}$dont_use -constr $constraints -D $synth(clock_period)

# Constants and feed-throughs
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf $synth(driver) A Y

check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty -liberty $lib_dir/fakeram7_256x34.lib -liberty $lib_dir/fakeram7_256x32.lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
