proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  if {![file isfile $::env($variable)]} {
    fail "$variable names $::env($variable), which does not exist"
  }
  return $::env($variable)
}

# The kit's libraries give timing groups on output pins, and OpenSTA warns at each one.
suppress_msg 1212

# INPUTS
set top_netlist [input_file FLAT_TOP_NETLIST]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set sdc [input_file FLAT_SDC]
set mode [file rootname [file tail $sdc]]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
if {$corner eq "slow"} {
  set process SS
} elseif {$corner eq "fast"} {
  set process FF
} else {
  fail "FLAT_CORNER is $corner, not slow or fast"
}

# Both SPEF files are needed, or the run would mix extracted and wire-free nets.
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set tile_spef [expr {[info exists ::env(FLAT_TILE_SPEF)] ? $::env(FLAT_TILE_SPEF) : ""}]
if {($top_spef eq "") != ($tile_spef eq "")} {
  fail "give both SPEF files or neither"
}
set extracted [expr {$top_spef ne ""}]
if {$extracted} {
  input_file FLAT_TOP_SPEF
  input_file FLAT_TILE_SPEF
}

# LIBRARIES
# The cell libraries are read first, since their picosecond unit is the one the SDC is written in.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir $flow_home/platforms/asap7/lib/NLDM
foreach threshold {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set library [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${threshold}_${process}_nldm_$release.lib*]
    if {[llength $library] != 1} {
      fail "no single $family $threshold $process library in $library_dir"
    }
    read_liberty $library
  }
}
if {![file isfile $library_dir/fakeram7_256x256.lib]} {
  fail "no fakeram7_256x256.lib in $library_dir"
}
read_liberty $library_dir/fakeram7_256x256.lib

# NETLISTS
# The tile is linked from its own netlist as a module. No Liberty view of it is read, so an instance that its module
# does not define stops the link instead of turning into a black box.
read_verilog $top_netlist
read_verilog $tile_netlist
if {[catch {link_design -no_black_boxes libra_corr} linked] || !$linked} {
  fail "libra_corr does not link with the cells and modules read (see the warnings above)"
}

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == corr_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] instances of corr_tile in libra_corr, not 8"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    fail "$tile is not linked to the corr_tile module"
  }
}

# The timer counts the SRAMs as registers, and they are kept apart here.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] ne "fakeram7_256x256"} {
    lappend registers $cell
  }
}
set tile_registers [dict create]
foreach cell $registers {
  if {[regexp {^(tile\[\d+\]\.u_tile)/} [get_full_name $cell] -> tile]} {
    dict incr tile_registers $tile
  }
}
foreach tile $tiles {
  if {![dict exists $tile_registers $tile]} {
    fail "$tile holds no register"
  }
}
puts [format "linked libra_corr: %d registers, %d in each of %d tiles" \
  [llength $registers] [dict get $tile_registers [lindex $tiles 0]] [llength $tiles]]

# PARASITICS
# The files are read once, ahead of the SDC, so that its mean clock arrival counts the wires. A second read of a
# block's file with -path adds its wire capacitance again in this OpenSTA, unless timing was updated in between.
if {$extracted} {
  foreach {file path} [concat [list $top_spef {}] {*}[lmap tile $tiles {list $tile_spef $tile}]] {
    if {[catch {exec grep -m 1 {^\*DIVIDER} $file} divider]} {
      fail "$file has no *DIVIDER line"
    }
    sta::set_path_divider [lindex $divider 1]
    if {$path eq ""} {
      set status [catch {read_spef $file} message]
    } else {
      set status [catch {read_spef -path $path $file} message]
    }
    sta::set_path_divider /
    if {$status || !$message} {
      fail "$file was not read[expr {$path eq "" ? "" : " for $path"}]: $message"
    }
  }
}

# CONSTRAINTS
set ::clock_tree_built [expr {[info exists ::env(FLAT_CLOCK_TREE)] ? $::env(FLAT_CLOCK_TREE) : $extracted}]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$mode eq "shift"} {
  source [file dirname [info script]]/../flow/common/shift_mode.tcl
  read_shift_sdc $sdc
} else {
  read_sdc $sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITIC ANNOTATION
# The report lists unannotated drivers, then partly annotated drivers with their loads indented below them. Unused
# inputs drive nets with no load, which extraction leaves out.
if {$extracted} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no parasitic annotation report"
  }
  set missing {}
  set unloaded 0
  set partial 0
  foreach line [split $annotation \n] {
    if {[string match "Found * partially unannotated*" $line]} {
      set partial 1
    }
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    if {$partial} {
      lappend missing $driver
      continue
    }
    if {[llength [get_ports -quiet $driver]]} {
      set net [get_nets -quiet $driver]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    }
    if {[llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr unloaded
    } else {
      lappend missing $driver
    }
  }
  if {[llength $missing]} {
    puts "drivers without full parasitics: [lrange $missing 0 19]"
    fail "[llength $missing] loaded nets without full parasitics"
  }
  puts "parasitics: $top_spef for the top, $tile_spef for [llength $tiles] tiles, every loaded net annotated\
    ($unloaded unloaded drivers left out)"
} else {
  puts "parasitics: none, so wires are timed without resistance or capacitance (an estimate)"
}
puts "mode $mode from $sdc, $corner corner ($process), clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

set clocks [lmap clock [all_clocks] {get_name $clock}]
set clocked [dict create]
foreach clock $clocks {
  foreach cell [all_registers -edge_triggered -clock $clock -cells] {
    dict set clocked [get_full_name $cell] 1
  }
}
set unclocked [lmap cell $registers {
  if {[dict exists $clocked [get_full_name $cell]]} continue
  get_full_name $cell
}]
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers have no clock, [lindex $unclocked 0] among them"
}

# SLACK BY PATH GROUP
# The timer gives no group name with a path, so it is taken from the check, as the timer assigns groups. Path
# ends last only until the next search, so their figures are copied at once.
proc path_group {end} {
  if {[$end is_path_delay]} {
    return "path delay"
  }
  if {[$end is_gated_clock]} {
    return "gated clock"
  }
  if {[$end check_role] in {recovery removal}} {
    return asynchronous
  }
  return [get_name [get_property $end endpoint_clock]]
}

set failures {}
set worst [dict create]
foreach side {max min} check {setup hold} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    dict set worst [path_group $end] $check \
      [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
puts ""
puts [format "%-14s %12s %12s" group "setup (ps)" "hold (ps)"]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set row [format "%-14s" $group]
  foreach check {setup hold} {
    if {![dict exists $worst $group $check]} {
      append row [format " %12s" "no paths"]
      if {$group in $clocks} {
        lappend failures "$check: no path in group $group"
      }
      continue
    }
    lassign [dict get $worst $group $check] slack endpoint
    append row [format " %12.1f" $slack]
    if {$slack < 0} {
      lappend failures [format "%s: %.1f ps in group %s, at %s" $check $slack $group $endpoint]
    }
  }
  puts $row
}
puts ""
report_tns -max
report_tns -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pins}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pins}

# CLOCK CROSSINGS
# Their uncertainty carries the pin skew between clk and cfg_clk that the SoC may bring. The functional mode has
# crossings both ways.
puts ""
puts [format "%-18s %12s %12s" crossing "setup (ps)" "hold (ps)"]
foreach {from to} {clk cfg_clk cfg_clk clk} {
  set row [format "%-18s" "$from to $to"]
  foreach side {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      append row [format " %12s" "no paths"]
      if {$mode eq "func"} {
        lappend failures "no [expr {$side eq "max" ? "setup" : "hold"}] path from $from to $to"
      }
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    foreach end $ends {
      set slack [expr {min($slack, [get_property $end slack])}]
    }
    append row [format " %12.1f" $slack]
  }
  puts $row
}

# ACCUMULATE LOOPS
# Each PE's accumulator feeds itself through one adder and a select. Its paths run from any bit of the register to
# the D pin of any bit, so scan connections between its bits are not counted.
set accumulators [dict create]
foreach cell $registers {
  if {[regexp {^(tile\[\d+\]\.u_tile)/pe\[(\d+)\]\.u_pe/sum\[\d+\]} [get_full_name $cell] -> tile pe]} {
    dict lappend accumulators [list $tile $pe] $cell
  }
}
set widths {}
foreach tile $tiles {
  set pes [lsort -integer [lmap key [dict keys $accumulators] {
    if {[lindex $key 0] ne $tile} continue
    lindex $key 1
  }]]
  if {$pes ne {0 1 2 3 4 5 6 7 8}} {
    fail "$tile has accumulators (pe\[N\].u_pe/sum) for PEs {$pes}, not 0 to 8"
  }
  foreach pe $pes {
    lappend widths [llength [dict get $accumulators [list $tile $pe]]]
  }
}
if {[llength [lsort -unique $widths]] != 1} {
  fail "accumulators of unequal width ([lsort -unique -integer $widths] bits)"
}
puts "accumulators: 9 in each tile, [lindex $widths 0] bits each"

set loops {}
foreach tile $tiles {
  set worst {}
  foreach pe {0 1 2 3 4 5 6 7 8} {
    set cells [dict get $accumulators [list $tile $pe]]
    set ends [find_timing_paths -from $cells -to [get_pins -of_objects $cells -filter "name == D"] \
      -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "no timed path around the accumulator of $tile/pe\[$pe\]"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 2]} {
      set worst [list $tile $pe $slack [sta::time_sta_ui [$end data_required_time]] \
        [sta::time_sta_ui [$end data_arrival_time]] $cells]
    }
  }
  lappend loops $worst
}
set loops_by_slack [lsort -real -index 2 $loops]

set report_file [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : "accumulate_loops_${mode}_$corner.rpt"}]
set report [open $report_file w]
puts $report "Worst accumulate loop of each corr_tile instance in libra_corr, timed flat"
puts $report "mode $mode, $corner corner ($process), clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}],\
  [expr {$extracted ? "parasitics from $top_spef and $tile_spef" : "no parasitics"}]"
puts $report "top netlist $top_netlist, tile netlist $tile_netlist"
puts $report ""
puts $report [format "%-16s %-4s %12s %14s %13s" tile PE "slack (ps)" "required (ps)" "arrival (ps)"]
puts [format "%-16s %-4s %12s %14s %13s" tile PE "slack (ps)" "required (ps)" "arrival (ps)"]
foreach loop $loops {
  lassign $loop tile pe slack required arrival
  set row [format "%-16s %-4s %12.1f %14.1f %13.1f" $tile $pe $slack $required $arrival]
  puts $report $row
  puts $row
}
lassign [lindex $loops_by_slack 0] tile pe slack required arrival cells
puts $report ""
puts $report "Worst loop: $tile/pe\[$pe\].u_pe/sum"
close $report
report_checks -from $cells -to [get_pins -of_objects $cells -filter "name == D"] -path_delay max \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 >> $report_file
puts "accumulate loops written to $report_file"
if {$slack < 0} {
  lappend failures [format "accumulate loop: %.1f ps at %s/pe\[%s\]" $slack $tile $pe]
}

# CLOCK INSERTION
# Each pin's latency is taken midway between its early and late arrival, as sign-off takes it.
proc latencies {pins} {
  set found {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend found [expr {($late + $early) / 2.0}]
  }
  return $found
}

proc spread {label values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [lindex $values 0]
  set high [lindex $values end]
  puts [format "%-22s %8d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
  return [list $low $mean $high [expr {$high - $low}]]
}

set insertion_limit 595 ;# ps, from the clk port to any register
set skew_limit 100 ;# ps, across every clk register

puts ""
if {!$::clock_tree_built} {
  puts "UNMEASURED clock insertion and skew: the clocks are ideal, since no clock tree is built"
} else {
  set srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x256" *]
  set sram_pins [get_pins -of_objects $srams -filter "name == clk"]
  set sram_names [lmap pin $sram_pins {get_full_name $pin}]
  if {[llength $sram_pins] != 6} {
    fail "[llength $sram_pins] SRAM clock pins, not 6"
  }
  puts [format "%-22s %8s %8s %8s %8s %8s" "clock pins (ps)" pins min mean max skew]
  foreach clock $clocks {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
      if {[get_full_name $pin] ni $sram_names} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      fail "$clock reaches no register"
    }
    set all [latencies $pins]
    lassign [spread "$clock registers" $all] low mean high skew
    if {$clock eq "clk"} {
      set by_tile [dict create]
      foreach pin $pins latency $all {
        if {[regexp {^(tile\[\d+\]\.u_tile)/} [get_full_name $pin] -> tile]} {
          dict lappend by_tile $tile $latency
        } else {
          dict lappend by_tile top $latency
        }
      }
      foreach part [concat top $tiles] {
        spread "  $part" [dict get $by_tile $part]
      }
      set sram_latencies [latencies $sram_pins]
      spread "  SRAMs" $sram_latencies
      foreach pin $sram_pins latency $sram_latencies {
        puts [format "    %-50s %8.1f" [get_full_name $pin] $latency]
      }
      if {$high > $insertion_limit} {
        lappend failures [format "clock insertion: clk reaches a register at %.1f ps, over %d ps" $high \
          $insertion_limit]
      }
      if {$skew > $skew_limit} {
        lappend failures [format "clock skew: %.1f ps across the clk registers, over %d ps" $skew $skew_limit]
      }
    }
  }
}

# ELECTRICAL
# The tiles' and SRAMs' timing views carry no slew limit on their inputs, so the top's own timing never judges the
# slew that the cell behind a tile's input pin sees through the top's wire. Here every pin of both netlists is held
# to its library's limits, with the extraction of both levels read.
if {$extracted} {
  if {[catch {
    set slew_violations [sta::max_slew_violation_count]
    set capacitance_violations [sta::max_capacitance_violation_count]
  } message]} {
    fail "the slew and capacitance checks did not run: $message"
  }
  puts ""
  report_check_types -max_slew -max_capacitance
  if {$slew_violations || $capacitance_violations} {
    report_check_types -max_slew -max_capacitance -violators
    lappend failures "electrical: $slew_violations pins over their slew limit, $capacitance_violations over their\
      capacitance limit"
  }
  puts "electrical: $slew_violations pins over their slew limit, $capacitance_violations over their capacitance limit"
}

# RESULT
puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  fail "[llength $failures] checks missed in $mode mode at the $corner corner"
}
if {!$::clock_tree_built} {
  puts "INCOMPLETE flat timing: setup, hold and the accumulate loops pass in $mode mode at the $corner corner,\
    but clock insertion and skew are not measured on ideal clocks"
  exit 2
}
puts "PASS flat timing: $mode mode at the $corner corner"
exit 0
