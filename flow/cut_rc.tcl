# Cut resistances of the sign-off extraction
#
# Sourced before each extraction with OpenRCX. The kit's technology LEF
# gives the cut layers no resistance, so OpenRCX would count every via as
# 0 ohm. These are the kit's via figures from setRC.tcl in ohm, as the
# sign-off extraction sets them.

foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
