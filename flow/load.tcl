# Design loading for every OpenROAD stage

set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# Read the slow corner
# The standard cells come first, so that the constraints read in ps and fF.
# SLVT logic is there for timing repair, and its flops, latches and clock
# gates are on the dont-use list.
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
  read_liberty $platform/lib/NLDM/$library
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
read_sdc constraints/mfe_func.sdc

# Keep to the approved list
set stream [open $::env(FLOW_CELLS)/dont_use.txt]
set banned [lsearch -all -inline -regexp [split [read $stream]] {_(L|SL)$}]
close $stream
set_dont_use $banned

# Set the wire parasitics, and the signal layers once there are tracks
source $platform/setRC.tcl
if {![info exists netlist]} {
  set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER)
}
