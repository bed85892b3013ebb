# Design loading for every OpenROAD stage

set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# Read the slow corner, and the fast one from the clock tree on
# The standard cells come first, so that the constraints read in ps and fF.
# SLVT logic is there for timing repair, and its flops, latches and clock
# gates are on the dont-use list. The macros have one view for both corners.
# A timing view reads the one corner that it is written for.
if {[info exists fast_corner]} {
  define_corners slow fast
}
set corner_map [expr {[info exists view_corner] && $view_corner eq "fast" ? {_SS_ _FF_} : [info exists view_corner] && $view_corner eq "typical" ? {_SS_ _TT_} : {}}]
foreach library {
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
  fakeram7_64x256.lib
  fakeram7_64x21.lib
} {
  if {[info exists fast_corner]} {
    read_liberty -corner slow $platform/lib/NLDM/$library
    read_liberty -corner fast $platform/lib/NLDM/[string map {_SS_ _FF_} $library]
  } else {
    read_liberty $platform/lib/NLDM/[string map $corner_map $library]
  }
}

# Read the netlist with the technology, or the previous stage's database
if {[info exists netlist]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $platform/lef/fakeram7_64x21.lef
  read_verilog $netlist
  link_design mfe
} else {
  read_db $database
}

# Read the functional constraints, or those that the stage names
if {![info exists sdc_file]} {
  set sdc_file constraints/mfe_func.sdc
}
read_sdc $sdc_file

# Keep to the approved list
set stream [open $::env(FLOW_CELLS)/dont_use.txt]
set banned [lsearch -all -inline -regexp [split [read $stream]] {_(L|SL)$}]
close $stream
set_dont_use $banned

# Keep a site free on each side of every INVx1
# Abutted arrays of INVx1 between the egress flops' QN pins and the data pins
# left no room for M2 pin access at the bottom of link 6's region, where the
# detailed routes of bafa205 and of 9276b9f each kept their one marker.
if {![info exists netlist]} {
  set_placement_padding -masters {INVx1_ASAP7_75t_L} -left 1 -right 1
}

# Set the wire parasitics, and the signal layers once there are tracks
source $platform/setRC.tcl
if {![info exists netlist]} {
  set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER)
}
