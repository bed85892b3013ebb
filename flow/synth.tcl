# Synthesis of mfe

yosys -import

set build $::env(FLOW_BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build/synth

# Read the LVT cells at SS and the macros as black boxes
set libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set seq_lib [lindex $libs end]
foreach lib $libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach macro {fakeram7_64x256 fakeram7_64x21} {
  read_liberty -lib -overwrite -setattr liberty_cell $lib_dir/$macro.lib
}

# Build the dont-use list from the approved list
# DFFHQx4 is approved but has no scan twin, so flops must map to DFFHQN,
# which the scan stage swaps for SDFH. Scan flops and clock gates come only
# from the scan stage and the RTL wrapper.
set dont_use {DFFHQx4_ASAP7_75t_L SDF* ICG*}
set stream [open $::env(FLOW_CELLS)/dont_use.txt]
foreach cell [split [read $stream]] {
  if {[string match *_L $cell]} {
    lappend dont_use $cell
  }
}
close $stream
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read the RTL
read_slang --keep-hierarchy --top mfe -G NUM_BANKS=$::env(NUM_BANKS) {*}$::env(RTL_FILES)
hierarchy -check -top mfe

# Record where each module is instantiated
# The front end names each instance's module type$top.path, so the listing
# of modules gives every instance path.
tee -q -o $build/synth/modules.txt ls
set stream [open $build/synth/modules.txt]
set listing [read $stream]
close $stream
set stream [open $build/synth/instances.txt w]
foreach module $listing {
  if {[regexp {^([^$]+)\$mfe\.(.+)$} $module -> type path]} {
    puts $stream "$path $type"
  }
}
close $stream

# Map to generic gates, keeping the hierarchy
synth -top mfe -run :fine
synth -top mfe -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}

# Name every flop after the register it holds
yosys rename -wire {t:$_*DFF*}

# Map the flops and the logic of each module
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge
setundef -zero
set constraints $build/synth/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx4_ASAP7_75t_L"
puts $stream "set_load 4.0"
close $stream
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
# The script maps for delay with buffering and sizing, which the default
# script leaves out, against the core clock period.
abc -D $::env(PERIOD_PS) {*}$liberty_args {*}$dont_use_args -constr $constraints \
  -script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}
opt_clean -purge
tee -o $build/synth/stat_modules.txt stat {*}$liberty_args

# Flatten, keeping each cell's module path in its name
yosys rename -enumerate -pattern {g%} {t:*_ASAP7_*}
flatten
opt_clean -purge

# Tie constants and buffer feed-throughs
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report and write the netlist
tee -o $build/synth/check.txt check -mapped
tee -o $build/synth/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth/mfe.v
