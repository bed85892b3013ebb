# Power grid of mfe

set database $::env(FLOW_BUILD)/2_floorplan.odb
source flow/load.tcl

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -pins {M9}

# Feed the rows from M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Strap the logic and the macros' M4 pins on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add sparse M7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0

# Spread the supply on M8
# Each rail gets a 2 um strap, the layer's maximum width, every 10 um. With
# one every 20 um the worst drop was 25 mV, against 14 mV.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5

# Put three M9 straps of each rail under every bump column
# A bump lands on a pad about 16 um wide, and the three 2 um straps 6 um
# apart all lie under the pad of their rail. One strap a column gave 18 mV
# of drop. The offsets place the VSS columns at x = 12.16 + 40 k um and the
# VDD columns 20 um east of them.
foreach offset {4.0 10.0 16.0} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 40.0 -offset $offset -nets VSS
  add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 40.0 -offset [expr {$offset + 20.0}] -nets VDD
}

# Join the layers
# The V6 and V8 arrays get wider cut pitches than pdngen's defaults, which
# break the cut spacing of V6 and the wide-wire rules of M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Sort the macro masters into banks and queues
set bank_masters {}
set queue_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match *u_queue* [$inst getName]]} {
    lappend queue_masters [$master getName]
  } else {
    lappend bank_masters [$master getName]
  }
}

# Strap each bank's M4 supply pins on M5 and join them to M6
# The macro grids have M5 straps of their own at 2.16 um, because the core's
# 5.4 um pitch can miss a 5.5 um wide queue macro's pins of one supply.
define_pdn_grid -name banks -macro -cells [lsort -unique $bank_masters] -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Strap each queue macro on M5 and M7, and join M7 to the M8 straps
# A queue macro draws 3.6 mW on 62 um2 in the sign-off power run, over ten
# times the density of the logic around it. Two M7 pairs over it take that
# current straight to M8. Without them it ran along M6 to the sparse core
# M7, and the worst drop rose from 14 to 22 mV.
define_pdn_grid -name queues -macro -cells [lsort -unique $queue_masters] -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid queues -layer M7 -width 0.544 -spacing 0.16 -pitch 2.7 -offset 0.6
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
add_pdn_connect -grid queues -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid queues -layers {M7 M8}

pdngen

# Give M8 and M9 the extraction rules' resistance for the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
