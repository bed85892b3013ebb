# Port register clock arrival

set view_corner $::env(VIEW_CORNER)
set arrival_corner $::env(ARRIVAL_CORNER)
set netlist build/views/mfe.v
set sdc_file constraints/mfe_func.sdc
set ::clock_tree_built 1
source flow/load.tcl
read_spef build/views/mfe_$arrival_corner.spef

# Map each register clock pin to its mean arrival in ps
proc arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set table [dict create]
  dict for {pin corners} $pins {
    dict for {any time} $corners {
      dict set table [sta::get_full_name $pin] [sta::time_sta_ui $time]
    }
  }
  dict for {any time} $means {
    set mean [sta::time_sta_ui $time]
  }
  return [list $table $mean]
}

# Print the earliest and latest register of a group
proc span {label cells table} {
  set values {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $table $name/CLK]} {
      lappend values [list [dict get $table $name/CLK] $name]
    }
  }
  if {![llength $values]} {
    puts "port_clock_arrival: FAIL, no register in $label"
    exit 1
  }
  set values [lsort -real -index 0 $values]
  puts [format "port_clock_arrival: %s %s (%d) %.1f to %.1f ps, earliest %s, latest %s" $::arrival_corner $label \
    [llength $values] [lindex $values 0 0] [lindex $values end 0] [lindex $values 0 1] [lindex $values end 1]]
}

# Registers at the end of paths from ports, and at the start of paths to ports
proc path_cells {side args} {
  set cells {}
  foreach path [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 100000] {
    set point [get_property $path $side]
    if {[get_ports -quiet [get_full_name $point]] ne ""} {
      continue
    }
    lappend cells [get_full_name [get_cells -of_objects $point]]
  }
  return [get_cells [lsort -unique $cells]]
}

lassign [arrivals clk] clk_table clk_mean
lassign [arrivals ring_clk] ring_table ring_mean
puts [format "port_clock_arrival: %s mean clk %.1f ps, ring_clk %.1f ps" $arrival_corner $clk_mean $ring_mean]

# Ingress
span "ingress capture flops" [get_cells {u_ingress.beat_valid_q* u_ingress.beat_data_q* u_ingress.beat_mask_q* u_ingress.beat_tag_q* u_ingress.beat_last_q*}] $clk_table
span "in_ready flop" [get_cells u_ingress.ready_q*] $clk_table
span "ingress reset synchronizer" [get_cells u_ingress.u_reset_sync.sync_q*] $clk_table

# Credits and egress, with the reset synchronizers apart
span "credit counters and flags" [path_cells endpoint -from [get_ports eg_credit*]] $clk_table
set gated {}
set ungated {}
foreach cell [path_cells startpoint -to [get_ports {eg_data* eg_tag* eg_valid* eg_last*}]] {
  set name [get_full_name $cell]
  if {[string match *u_reset_sync* $name]} {
    continue
  } elseif {[regexp {data_q|tag_q} $name]} {
    lappend gated $cell
  } else {
    lappend ungated $cell
  }
}
span "egress flops" [concat $gated $ungated] $clk_table
span "egress data and tag flops" $gated $clk_table
span "egress valid and last flops" $ungated $clk_table
span "egress reset synchronizers" [get_cells {g_egress*.u_egress.u_reset_sync.sync_q*}] $clk_table

# Ring
span "ring port flops" [concat [path_cells endpoint -from [get_ports ring_in*]] [path_cells startpoint -to [get_ports ring_out*]]] $ring_table
