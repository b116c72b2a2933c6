# CLOCK BALANCE ON THE EXTRACTED ARRIVALS
# The tree step pads each unit (a tile tap, a clock gate, a leaf buffer of a plain tree) to a common target on the
# placement estimate. That estimate reads the long trunk wires up to 60 ps slow and the leaf wires up to 8 ps fast
# against the extraction, so the routed arrivals of different units spread further than the estimate showed (run D:
# 110.7 ps flat at SS). Here, on the routed database with its extraction read, every unit whose earliest register is
# more than the given skew ahead of the latest register of the block gets pads ahead of its pin: as many as lift its
# earliest register to that floor, and no more than keep its own latest register at or before the block's latest.
# The arrivals are the slow corner's; a tile's registers count from its clock pin by the clock tree paths of its slow
# view. The SRAMs keep their lead, and cfg_clk is left as it is.
proc cb_is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}
proc cb_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc cb_arrival {iterm} {
  return [get_property [get_pins [cb_pin_name $iterm]] arrival_max_rise]
}
proc cb_clock_tree_paths {library} {
  set file [open $library]
  set text [read $file]
  close $file
  set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set paths [dict create]
  foreach {match kind value} [regexp -all -inline $pattern $text] {
    dict set paths $kind $value
  }
  if {[dict size $paths] != 2} {
    error "clock balance: no clock tree paths in $library"
  }
  return $paths
}

# The unit of a register: the clock gate above it, or else the leaf buffer that drives it. A register on a net that
# also feeds buffers or gates further down is a unit of its own, so that a pad ahead of it delays nothing else.
proc cb_branches {net} {
  foreach load [$net getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {[$load isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])} {
      return 1
    }
  }
  return 0
}

proc cb_unit {iterm} {
  if {[cb_is_register_clock $iterm] && [$iterm getNet] ne "NULL" && [cb_branches [$iterm getNet]]} {
    return $iterm
  }
  set first ""
  set hop $iterm
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$hop getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {$first eq ""} {
      set first [$inst findITerm A]
    }
    if {[regexp {^clock_(registers|gates|tap|root|trunk|branch|east|west|config)} [$inst getName]] || ![string match BUF* $master]} {
      break
    }
    set hop [$inst findITerm A]
  }
  return $first
}

proc clock_balance {skew_goal} {
  set block [ord::get_db_block]
  set tile_paths [cb_clock_tree_paths $::env(TILE_VIEWS)/corr_tile_slow.lib]
  set tile_min [dict get $tile_paths min]
  set tile_max [dict get $tile_paths max]
  set units [dict create]
  set count 0
  set pins {}
  foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[cb_is_register_clock $iterm]} {
      lappend pins [list $iterm 0]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_tile"} {
      lappend pins [list [$inst findITerm clk] 1]
    }
  }
  foreach entry $pins {
    lassign $entry iterm is_tile
    if {$is_tile} {
      set low [expr {[cb_arrival $iterm] + $tile_min}]
      set high [expr {[cb_arrival $iterm] + $tile_max}]
    } else {
      set low [cb_arrival $iterm]
      set high $low
    }
    set unit [cb_unit $iterm]
    if {$unit eq ""} {
      error "clock balance: no unit above [cb_pin_name $iterm]"
    }
    set key [cb_pin_name $unit]
    if {[dict exists $units $key]} {
      lassign [dict get $units $key] u lo hi n
      dict set units $key [list $u [expr {min($lo, $low)}] [expr {max($hi, $high)}] [incr n]]
    } else {
      dict set units $key [list $unit $low $high 1]
    }
    incr count
  }
  set latest 0.0
  set earliest 1e9
  dict for {key entry} $units {
    lassign $entry u lo hi n
    set latest [expr {max($latest, $hi)}]
    set earliest [expr {min($earliest, $lo)}]
  }
  puts "clock balance: $count clock pins in [dict size $units] units, [format %.1f $earliest] to [format %.1f $latest] ps, skew [format %.1f [expr {$latest - $earliest}]] ps"
  set floor [expr {$latest - $skew_goal}]

  # One pad's delay, measured ahead of the earliest unit.
  set first ""
  dict for {key entry} $units {
    lassign $entry u lo hi n
    if {$first eq "" || $lo < $first_lo} {
      set first $key
      set first_lo $lo
    }
  }
  set pad_master BUFx4_ASAP7_75t_SL
  set unit [lindex [dict get $units $first] 0]
  set before [cb_arrival $unit]
  cb_pad $unit $pad_master 1
  set pad_delay [expr {[cb_arrival $unit] - $before}]
  puts "clock balance: one $pad_master pad adds [format %.1f $pad_delay] ps ahead of $first"
  set pads 1
  dict for {key entry} $units {
    lassign $entry u lo hi n
    set have [expr {$key eq $first ? 1 : 0}]
    set need [expr {$lo < $floor ? int(ceil(($floor - $lo) / $pad_delay)) : 0}]
    while {$need > 0 && $hi + $need * $pad_delay > $latest} {
      incr need -1
    }
    if {$need > $have} {
      cb_pad $u $pad_master [expr {$need - $have}]
      incr pads [expr {$need - $have}]
      puts "clock balance: [expr {$need - $have}] pads ahead of $key ($n pins, [format %.1f $lo] to [format %.1f $hi] ps)"
    }
  }
  puts "clock balance: $pads pads, floor [format %.1f $floor] ps"
}

proc cb_pad {iterm master count} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $master -load_pins [list [cb_pin_name $iterm]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 270}]]] \
      -buffer_name clock_balance_buffer -net_name clock_balance

    # The pad drives only the unit's pin beside it, so its net drops the rule copied from the trunk.
    [$iterm getNet] setNonDefaultRule NULL
  }
}

# The arrivals after the pads, for the record.
proc clock_balance_report {} {
  set block [ord::get_db_block]
  set tile_paths [cb_clock_tree_paths $::env(TILE_VIEWS)/corr_tile_slow.lib]
  set low 1e9
  set high 0.0
  foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[cb_is_register_clock $iterm]} {
      set a [cb_arrival $iterm]
      set low [expr {min($low, $a)}]
      set high [expr {max($high, $a)}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_tile"} {
      set a [cb_arrival [$inst findITerm clk]]
      set low [expr {min($low, $a + [dict get $tile_paths min])}]
      set high [expr {max($high, $a + [dict get $tile_paths max])}]
    }
  }
  puts "clock balance: registers [format %.1f $low] to [format %.1f $high] ps, skew [format %.1f [expr {$high - $low}]] ps"
}

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival, at each corner
# ('clocks' in the timing checks), and the port budgets count from that mean. The tree step padded each unit on the
# placement estimate, so on the extraction a unit can lie further from the mean than the estimate showed (run J: the
# u_warp_in skid registers 50.2 ps after the mean, behind a pad ahead of their clock gate). Here, with the latencies
# and the mean that the SDC's budgets use (midway between early and late, slow corner), a unit whose port registers
# lie more than the goal after the mean loses the tree's pads directly ahead of its pin, one a round, and a unit
# whose port registers lie more than the goal before the mean gains one pad a round. This runs after the floor pass,
# whose pads raise the mean (run J's trial: 493.4 ps before them).
proc cb_port_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    dict set names [get_full_name [get_property $path endpoint]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    dict set names [get_full_name [get_property $path startpoint]] 1
  }
  # The clock pins of the registers behind those data pins.
  set clock_pins [dict create]
  foreach name [dict keys $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {$clock_pin ne ""} {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $clock_pins]
}

# The latency of each register of clk and their mean, in ps, at the slow corner, as the SDC's budgets measure them.
proc cb_latencies {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means slow]} {
    error "clock balance: no slow-corner mean clock arrival for clk"
  }
  set latencies [dict create]
  dict for {pin corners} $pins {
    dict set latencies [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return [list $latencies [expr {[dict get $means slow] * 1e12}]]
}

proc cb_port_report {port_pins latencies mean} {
  set low 1e9
  set high -1e9
  set worst ""
  set worst_off 0.0
  foreach name $port_pins {
    if {![dict exists $latencies $name]} {
      continue
    }
    set a [dict get $latencies $name]
    set low [expr {min($low, $a)}]
    set high [expr {max($high, $a)}]
    if {abs($a - $mean) > $worst_off} {
      set worst_off [expr {abs($a - $mean)}]
      set worst $name
    }
  }
  puts "clock balance: port registers [format %.1f $low] to [format %.1f $high] ps, mean [format %.1f $mean] ps,\
    worst [format %.1f $worst_off] ps at $worst"
  return $worst_off
}

# Takes out the tree's pad that drives the unit's pin alone; returns 1 if there was one.
proc cb_trim {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return 0
  }
  set pad [$driver getInst]
  if {![string match *clock_pad_buffer* [$pad getName]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  set input_net [[$pad findITerm A] getNet]
  puts "clock balance: pad [$pad getName] taken out ahead of [cb_pin_name $iterm]"
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $iterm connect $input_net
  return 1
}

proc clock_balance_ports {goal} {
  set port_pins [cb_port_pins]
  puts "clock balance: [llength $port_pins] registers on port paths"
  for {set round 1} {$round <= 6} {incr round} {
    lassign [cb_latencies] latencies mean
    set worst [cb_port_report $port_pins $latencies $mean]
    if {$worst <= $goal} {
      break
    }
    set late [dict create]
    set early [dict create]
    foreach name $port_pins {
      if {![dict exists $latencies $name]} {
        continue
      }
      set a [dict get $latencies $name]
      set unit [cb_unit [sta::sta_to_db_pin [get_pins $name]]]
      if {$unit eq ""} {
        error "clock balance: no unit above $name"
      }
      if {$a > $mean + $goal} {
        dict set late [cb_pin_name $unit] $unit
      } elseif {$a < $mean - $goal} {
        dict set early [cb_pin_name $unit] $unit
      }
    }
    set changed 0
    dict for {key unit} $late {
      incr changed [cb_trim $unit]
    }
    dict for {key unit} $early {
      cb_pad $unit BUFx4_ASAP7_75t_SL 1
      puts "clock balance: 1 pad ahead of $key (port registers before the mean)"
      incr changed
    }
    if {!$changed} {
      puts "clock balance: no pad left to take out or add for the port registers"
      break
    }
  }
  lassign [cb_latencies] latencies mean
  cb_port_report $port_pins $latencies $mean
}
