set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Nets of the tree below a net, through buffers. With gates set, the walk also passes clock gates.
proc tree_nets {net {gates 0}} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $name] || ($gates && [string match ICG* $name]))} {
        set output [[$iterm getInst] findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc tree_sinks {net {gates 0}} {
  set sinks {}
  foreach leaf [tree_nets $net $gates] {
    foreach iterm [$leaf getITerms] {
      if {[is_register_clock $iterm] || [[[$iterm getInst] getMaster] getName] eq "fakeram7_256x256"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# LEAF SPLIT
# The tree builder's clusters are not held to its 60 um diameter. In run P one leaf buffer drove 30 registers over
# 70.6 x 48.1 um, and six of them read 65.2 ps of clock slew at TT in sign-off against 60. That leaf read 60.4 ps on the
# slow corner's placement estimate here, and no other leaf over 47.0 ps. The routed TT slew of a leaf ran up to 1.17
# times this estimate, so a leaf over CLOCK_LEAF_SLEW (45 ps) on the estimate is split in two at the widest gap
# between its registers, as the gated groups are. The part that holds the register of the worst slew gets a buffer of
# the same kind at its centre, fed from the net above, and the leaf buffer keeps the other: a far register's slew
# comes from the wire to it, not from the load. Up to three rounds, since a part may need splitting again. The
# padding below then balances the new leaves with the rest.
proc plain_leaf_nets {} {
  set nets {}
  foreach root $::clock_local_roots {
    if {[string match clock_registers_* $root]} {
      foreach net [tree_nets [[ord::get_db_block] findNet $root]] {
        foreach iterm [$net getITerms] {
          if {[is_register_clock $iterm]} {
            lappend nets $net
            break
          }
        }
      }
    }
  }
  return $nets
}

set_propagated_clock [all_clocks]
set leaf_splits 0
# Buffers and connections made in the database reach the timing graph only when it is told that the network changed:
# without that, on run P's tree a moved register kept its old slew of 60.4 ps and the new buffer read 0 ps of delay.
for {set round 0} {$round < 3} {incr round} {
  sta::network_changed_non_sdc
  estimate_parasitics -placement
  set split_nets {}
  foreach net [plain_leaf_nets] {
    set registers {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} {
        lappend registers $iterm
        set slew [get_property [get_pins [pin_name $iterm]] slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_register $iterm
        }
      }
    }
    if {$worst > $::env(CLOCK_LEAF_SLEW) && [llength $registers] > 1} {
      lappend split_nets [list $net $registers $worst $worst_register]
    }
  }
  if {![llength $split_nets]} {
    break
  }
  foreach entry $split_nets {
    lassign $entry net registers worst worst_register
    set driver [[$net getFirstOutput] getInst]
    foreach part [split_at_gap $registers] {
      if {$worst_register in $part} {
        set far $part
      }
    }
    lassign [mean_location $far] far_x far_y
    set name clock_leaf_split_$leaf_splits
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
    $buffer setLocation [ord::microns_to_dbu $far_x] [ord::microns_to_dbu $far_y]
    $buffer setPlacementStatus PLACED
    clock_net $name
    connect_pin [get_nets $name] [get_pins ${name}_buffer/Y]
    connect_pin [get_nets [[[$driver findITerm A] getNet] getName]] [get_pins ${name}_buffer/A]
    foreach iterm $far {
      set pin [get_pins [pin_name $iterm]]
      disconnect_pin [get_nets [$net getName]] $pin
      connect_pin [get_nets $name] $pin
    }
    incr leaf_splits
    puts "clock tree: [$net getName] at [format %.1f $worst] ps of clock slew, [llength $far] of its\
      [llength $registers] registers moved to $name at ([format %.1f $far_x], [format %.1f $far_y]) um"
  }
}
sta::network_changed_non_sdc
estimate_parasitics -placement
set worst 0.0
foreach net [plain_leaf_nets] {
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
  }
}
puts "clock tree: $leaf_splits leaves split, worst leaf clock slew [format %.1f $worst] ps on the estimate"

# SRAM CLOCK PINS
# Each SRAM gets a buffer beside its clock pin, fed from the net above the leaf of the nearest plain register tree.
# It is padded below like the registers, but to arrive 60 ps ahead of them, which covers the SRAM's 58 ps hold on
# inputs that come from registers next to it.
set sram_lead 60.0
set leaves {}
foreach root $::clock_local_roots {
  if {[string match clock_registers_* $root]} {
    foreach net [tree_nets [$block findNet $root]] {
      foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
          lappend leaves $net
          break
        }
      }
    }
  }
}
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_buffers {}
foreach iterm $::sram_clock_pins {
  set pin [$iterm getBBox]
  set best ""
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    set distance [expr {abs([lindex [$driver getLocation] 0] - [$pin xMin]) + abs([lindex [$driver getLocation] 1] - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set name clock_sram_[llength $sram_buffers]
  set buffer [odb::dbInst_create $block $sram_master ${name}_buffer]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend sram_buffers [list $buffer $iterm]
  puts "clock tree: [pin_name $iterm] on $name, fed from [$parent getName]"
}

# TILE INSERTION
# The tile's own tree is read from the clock tree path of its slow view. A view written before the tile's tree was
# built shows none (its minimum is zero), and the tile's 150 ps cap stands in for it.
proc clock_tree_paths {library} {
  set file [open $library]
  set text [read $file]
  close $file
  set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set paths [dict create]
  foreach {match kind value} [regexp -all -inline $pattern $text] {
    dict set paths $kind $value
  }
  if {[dict size $paths] != 2} {
    error "clock tree: no clock tree paths in $library"
  }
  return $paths
}

set tile_library $::env(TILE_VIEWS)/corr_tile_slow.lib
set tile_paths [clock_tree_paths $tile_library]
set tile_min [dict get $tile_paths min]
set tile_max [dict get $tile_paths max]
if {$tile_min == 0.0} {
  set tile_min $::env(TILE_CLOCK_CAP)
  set tile_max $::env(TILE_CLOCK_CAP)
  puts "clock tree: the tile's view has no built tree, its insertion is taken as the $tile_min ps cap"
} elseif {$tile_max > $::env(TILE_CLOCK_CAP)} {
  puts "clock tree: the tile's insertion of $tile_min to $tile_max ps is over its $::env(TILE_CLOCK_CAP) ps cap"
}
set tile_insertion [expr {($tile_min + $tile_max) / 2}]

# BALANCE
# Every register of the top is brought to the mean arrival of the tiles' registers, the tiles' own tree counted from
# their clock pins. The pads go ahead of each clock gate and each leaf buffer of the plain trees, because the gated
# trees differ in depth by up to 35 ps and the tree builder does not balance them against each other. The SRAMs'
# buffers were made in the database, so the timing graph is told of them first (see LEAF SPLIT).
sta::network_changed_non_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean_arrival {iterms {offset 0.0}} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms] + $offset}]
}

# Each unit is the pins to pad ahead of, the registers behind them and the delay beyond them. Units are grouped by
# the root above them.
set roots [dict create]
foreach tap $::clock_taps {
  set pins {}
  foreach iterm [[$block findNet $tap] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "corr_tile"} {
      lappend pins $iterm
    }
  }
  set input [[$block findInst ${tap}_buffer] findITerm A]
  dict set roots $tap [list $input [list [list $input $pins $tile_insertion]]]
}
foreach root [concat $::clock_local_roots clock_config_root] {
  set units {}
  foreach net [tree_nets [$block findNet $root]] {
    set driver [[$net getFirstOutput] getInst]
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[is_register_clock $iterm]} {
        lappend registers $iterm
      } elseif {[string match ICG* $master] && [$iterm isInputSignal]} {
        lappend units [list $iterm [tree_sinks [[[$iterm getInst] findITerm GCLK] getNet]] 0.0]
        incr branches
      } elseif {[string match BUF* $master] && [$iterm isInputSignal]} {
        incr branches
      }
    }

    # The tree builder can hang a register on a net that also feeds buffers or gates further down. Such registers
    # are padded at their own pins, since a pad ahead of the driver would delay the whole branch below it.
    if {[llength $registers]} {
      lappend units [list [expr {$branches ? $registers : [$driver findITerm A]}] $registers 0.0]
    }
  }
  dict set roots $root [list [[$block findInst ${root}_buffer] findITerm A] $units]
}
foreach entry $sram_buffers {
  lassign $entry buffer iterm
  set input [$buffer findITerm A]
  dict set roots [$buffer getName] [list $input [list [list $input [list $iterm] $sram_lead]]]
}

set tile_mean 0.0
foreach tap $::clock_taps {
  set unit [lindex [dict get $roots $tap] 1 0]
  set tile_mean [expr {$tile_mean + [mean_arrival {*}[lrange $unit 1 2]] / [llength $::clock_taps]}]
}
set target $tile_mean
dict for {root entry} $roots {
  if {[string match clock_sram_* $root]} {
    continue
  }
  foreach unit [lindex $entry 1] {
    set target [expr {max($target, [mean_arrival {*}[lrange $unit 1 2]])}]
  }
}

dict for {root entry} $roots {
  set means [lmap unit [lindex $entry 1] {mean_arrival {*}[lrange $unit 1 2]}]
  puts "clock tree: $root before padding, [llength $means] units at [format %.1f [tcl::mathfunc::min {*}$means]] to [format %.1f [tcl::mathfunc::max {*}$means]] ps"
}
set latest {}
dict for {root entry} $roots {
  foreach unit [lindex $entry 1] {
    lappend latest [list [mean_arrival {*}[lrange $unit 1 2]] [pin_name [lindex $unit 0 0]] [llength [lindex $unit 1]]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 9] {
  lassign $entry mean pin count
  puts "clock tree: late unit [format %.1f $mean] ps ahead of $pin, $count sinks"
}
puts "clock tree: tiles' mean [format %.1f $tile_mean] ps, target [format %.1f $target] ps"

# The pads are of the tree's own SLVT flavour, so that they keep their share of the delay at the fast corner. Each
# pad drives one pin, and a BUFx2 chain gives the delay of a BUFx4 chain for about two thirds of the power.
set pad_master BUFx2_ASAP7_75t_SL
set pad_count 0
proc pad {iterms master count} {
  set inst [[lindex $iterms 0] getInst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $master -load_pins [lmap iterm $iterms {pin_name $iterm}] \
      -location [list [microns $x] [microns [expr {$y + 270}]]] -buffer_name clock_pad_buffer -net_name clock_pad
  }
}

proc late {unit target} {
  lassign $unit iterm pins offset
  return [expr {$target - [mean_arrival $pins $offset]}]
}

# One pad's delay is measured ahead of the cfg_clk root, whose short tree always needs padding. Every root then takes
# the pads that all of its units need, and the units take the rest, each in up to three rounds, since a pad's delay
# varies with what it drives.
set config_input [lindex [dict get $roots clock_config_root] 0]
set before [mean_arrival [list $config_input]]
pad $config_input $pad_master 1
estimate_parasitics -placement
set pad_delay [expr {[mean_arrival [list $config_input]] - $before}]
incr pad_count
puts "clock tree: one $pad_master pad adds [format %.1f $pad_delay] ps"

# The measured pad drives a BUFx24 and a pad inside a chain is faster, so one pass leaves each root short and every
# unit below it would take the shortfall again. The roots therefore take up to three rounds of their own first. An
# SRAM's buffer hangs inside a register root's tree, so that root stops at the SRAM's own lead as well.
set sram_units [dict create]
foreach entry $sram_buffers {
  lassign $entry buffer iterm
  set parent [[$buffer findITerm A] getNet]
  foreach root $::clock_local_roots {
    if {$parent in [tree_nets [$block findNet $root]]} {
      dict lappend sram_units $root [list [$buffer findITerm A] [list $iterm] $sram_lead]
    }
  }
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {root entry} $roots {
    lassign $entry input units
    if {[dict exists $sram_units $root]} {
      lappend units {*}[dict get $sram_units $root]
    }
    set least [tcl::mathfunc::min {*}[lmap unit $units {late $unit $target}]]
    set count [expr {int(floor($least / $pad_delay))}]
    if {$count > 0} {
      pad $input $pad_master $count
      incr added $count
    }
  }
  incr pad_count $added
  if {!$added} {
    break
  }
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {root entry} $roots {
    foreach unit [lindex $entry 1] {
      set count [expr {int(round([late $unit $target] / $pad_delay))}]
      if {$count > 0} {
        pad [lindex $unit 0] $pad_master $count
        incr added $count
      }
    }
  }
  incr pad_count $added
  if {!$added} {
    break
  }
}

# A pad takes the non-default rule of the net that it splits, though it drives only the next pad or its unit's pin
# beside it. With the trunk's rule, the chains that stand between the SRAM columns overflowed the global router
# there in every pass.
foreach net [$block getNets] {
  if {[string match clock_pad* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}
estimate_parasitics -placement

# REPORT
set top_arrivals {}
set pin_arrivals {}
set config_arrivals {}
dict for {root entry} $roots {
  foreach unit [lindex $entry 1] {
    if {[string match clock_tap_* $root]} {
      lappend pin_arrivals [mean_arrival [lindex $unit 1]]
    } elseif {[string match clock_sram_* $root]} {
      continue
    } elseif {$root eq "clock_config_root"} {
      foreach iterm [lindex $unit 1] {
        lappend config_arrivals [arrival $iterm]
      }
    } else {
      foreach iterm [lindex $unit 1] {
        lappend top_arrivals [arrival $iterm]
      }
    }
  }
}
set earliest [expr {min([tcl::mathfunc::min {*}$top_arrivals], [tcl::mathfunc::min {*}$pin_arrivals] + $tile_min)}]
set latest [expr {max([tcl::mathfunc::max {*}$top_arrivals], [tcl::mathfunc::max {*}$pin_arrivals] + $tile_max)}]
puts "clock tree: target [format %.1f $target] ps, $pad_count pads"
puts "clock tree: tile pins [join [lmap value $pin_arrivals {format %.1f $value}]] ps, inside [format %.1f $tile_min] to [format %.1f $tile_max] ps"
puts "clock tree: top registers [format %.1f [tcl::mathfunc::min {*}$top_arrivals]] to [format %.1f [tcl::mathfunc::max {*}$top_arrivals]] ps"
puts "clock tree: cfg_clk registers [format %.1f [tcl::mathfunc::min {*}$config_arrivals]] to [format %.1f [tcl::mathfunc::max {*}$config_arrivals]] ps"
puts "clock tree: every register [format %.1f $earliest] to [format %.1f $latest] ps, skew [format %.1f [expr {$latest - $earliest}]] ps"
foreach iterm $::sram_clock_pins {
  puts "clock tree: [pin_name $iterm] [format %.1f [arrival $iterm]] ps"
}

# SCAN ORDER
# The chains were stitched by location before the tree existed. Each chain now takes its flops leaf by leaf, so that
# few hops cross between differently padded leaves and need hold buffers in shift.
source $::env(FLOW_DIR)/libra_corr/scan_reorder.tcl

# TIMING REPAIR
# The port budgets count from the mean clock arrival, so the SDC is read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Scan hops are flop-to-flop paths with no logic, so the chains between padded branches take many hold buffers, more
# than the resizer's default share of the design. The functional repair leaves them to the shift repair below. Setup
# is repaired first with the delay cells barred, and hold then with them freed (hold_cells.tcl).
source $::env(FLOW_DIR)/common/scan_hold.tcl
source $::env(FLOW_DIR)/common/hold_cells.tcl
repair_timing_helper -setup -max_buffer_percent 50
with_hold_delay_cells {without_scan_hold {repair_timing_helper -hold -max_buffer_percent 50}}

# SHIFT REPAIR
# The functional SDC holds scan_en constant, so neither its fanout nor the chains' hold is repaired above. Both are
# repaired under the shift mode's constraints, and the functional SDC is then read again.
source $::env(FLOW_DIR)/common/shift_mode.tcl
read_shift_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
repair_design_helper
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
with_hold_delay_cells {repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -max_buffer_percent 50 -verbose}
release_shift_sdc
read_sdc $::env(BLOCK_SDC)

# Some hold buffers land in crowded rows of the merge strip and need more than the default reach to legalize.
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect

# STAGE REPORT
# The flow writes the tree step's report ahead of this script, before the SRAMs hang on the tree, the branches are
# padded and the SDC is read with the tree built, so it is written again here.
estimate_parasitics -placement
report_metrics 4 "cts final"
