# Final database of mfe

set database $::env(ROUTED_DB)
set ::clock_tree_built 1
source flow/load.tcl

# Fill the rows with decap, then filler
# Each gap takes cells of its neighbours' threshold implant, so both
# flavours are listed.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose

# Connect the supply pins of the new cells
global_connect

# Report the result
report_design_area
puts "final: [llength [get_cells *]] instances"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
