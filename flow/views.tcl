# Views of mfe for integration

set database $::env(FLOW_BUILD)/final.odb
set view_corner $::env(VIEW_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view_corner]
set views $::env(VIEWS)

# Read the constraints without the input drivers
# write_timing_model counts the clock port's driving cell into every arc,
# which would make the block's hold look better at the top than it is.
set sdc_file $views/mfe_views.sdc
set ::clock_tree_built 1
source flow/load.tcl

# Set the cut resistances of the sign-off extraction
source flow/cut_rc.tcl

# Extract the routed wires
# The kit has one set of extraction rules, so every corner gets the same
# parasitics. The timer reads them back from the written file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mfe_$corner.spef
read_spef $views/mfe_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name mfe_$corner $views/mfe_$corner.lib
set stream [open $views/mfe_$corner.lib]
set liberty [read $stream]
close $stream

# Give the supply pins their Liberty form
# write_timing_model lists VDD and VSS as signal inputs and leaves the area
# without its semicolon.
if {![regexp {\n  nom_voltage *: *([0-9.]+);\n} $liberty -> voltage]} {
  error "views: no nominal voltage in $views/mfe_$corner.lib"
}
regsub {\n  nom_voltage[^\n]*\n} $liberty "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" liberty
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pin "\n    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set pg_pin "\n    pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }\n"
  if {[string first $pin $liberty] < 0} {
    error "views: no $net pin in $views/mfe_$corner.lib"
  }
  set liberty [string map [list $pin $pg_pin] $liberty]
}
regsub {\n( +area : [0-9.]+) *\n} $liberty "\n\\1;\n" liberty

set stream [open $views/mfe_$corner.lib w]
puts -nonewline $stream $liberty
close $stream
puts "views: wrote $views/mfe_$corner.lib"

# Write the abstract once
# The script runs at the top level, where return is an error.
if {$view_corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $views/mfe_abstract.lef
set stream [open $views/mfe_abstract.lef]
set abstract [read $stream]
close $stream

# Cover M1 to M8 over the whole die, and leave M9 to the supply pins
# write_abstract_lef stops its cover at the core's east edge, which leaves
# wires past it bare (M6 reaches 46 nm further), and covers M9 too, which
# hides the supply pins under an obstruction.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set start [string first "\n  OBS\n" $abstract]
if {$start < 0} {
  error "views: no obstruction in $views/mfe_abstract.lef"
}
set lef [string range $abstract 0 $start]
append lef "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  append lef "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
}
append lef "  END\nEND mfe\nEND LIBRARY\n"

# Check the supply pins on M9
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "\n  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;\n" $lef]} {
    error "views: $net has no $use pin on M9 in the abstract"
  }
}

set stream [open $views/mfe.lef w]
puts -nonewline $stream $lef
close $stream
file delete $views/mfe_abstract.lef
puts "views: wrote $views/mfe.lef, [regexp -all {\n  PIN } $lef] pins"
