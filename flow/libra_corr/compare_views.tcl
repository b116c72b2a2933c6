# ONE CORNER
# The same libraries, constraints and parasitics as the view session of this corner
set corner $::env(VIEW_CORNER)
set figures $::env(REPORTS_DIR)/views_compare_$corner.txt
file delete $figures

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ports {}
foreach name $::env(COMPARE_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no port $name in $::env(DESIGN_NAME)"
  }
  lappend ports $name $port
}

# CONSTRAINTS AND PARASITICS
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

# MEASURES
# Setup and hold of an input are its worst path to a register, counted from the port and against the capture clock's
# latency, and the clock-to-output time is the worst arrival at the output. This is how write_timing_model counts them.
proc input_check {port edge side} {
  set worst {}
  foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    if {![$path_end is_check] || [get_name [get_property $path_end endpoint_clock]] ne "clk"} {
      continue
    }
    set points [get_property $path_end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock [sta::time_sta_ui [$path_end target_clk_delay]]
    set margin [sta::time_sta_ui [$path_end margin]]
    set value [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc output_delay {port edge} {
  set worst {}
  foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_name [get_property $path_end startpoint_clock]] ne "clk"} {
      continue
    }
    set value [get_property [lindex [get_property $path_end points] end] arrival]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc measure {ports} {
  set found {}
  foreach {name port} $ports {
    foreach edge {rise fall} {
      if {[get_property $port direction] eq "input"} {
        dict set found "$name setup $edge" [input_check $port $edge max]
        dict set found "$name hold $edge" [input_check $port $edge min]
      } else {
        dict set found "$name clock_to_output $edge" [output_delay $port $edge]
      }
    }
  }
  return $found
}

# The view is written without derates, so the figures that it must match are taken again after they are removed.
set derated [measure $ports]
unset_timing_derate
set plain [measure $ports]

# FIGURES
# One line for each arc: port, check, edge, figure without derates, figure with derates, load in fF
set lines {}
foreach {name port} $ports {
  set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
  dict for {key value} $plain {
    if {[lindex $key 0] ne $name} {
      continue
    }
    set with_derates [dict get $derated $key]
    if {$value eq "" || $with_derates eq ""} {
      error "no path for [join $key] at the $corner corner"
    }
    lappend lines [format "%s %s %s %.3f %.3f %.3f" {*}$key $value $with_derates $load]
  }
}

set stream [open $figures w]
puts $stream [join $lines \n]
close $stream
puts "[llength $lines] figures in $figures"
