# CLOCK WIRES
# The platform's clock wire estimate is about four times the resistance of M6, which holds every non-leaf clock net
# here. The trunk is twice as wide again, so the estimate is on the slow side for it.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer placed at (x, y) um, driven by the input net. The buffer takes a suffix, because the SPEF reader reads a
# net's internal nodes (name:1) as pins when an instance has the net's name.
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [clock_net $name]
  [$inst findITerm Y] connect $output
  return $output
}

proc mean_location {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre [[$iterm getInst] getBBox]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  return [list $x $y]
}

# GEOMETRY
# The trunk runs from the clk pin north to the middle of the central channel, where both tile rows have their clock
# pins, and then east to the root between the second and third tile columns.
set clock_port [$block findBTerm clk]
set clock_source [$clock_port getNet]
lassign [centre [[lindex [$clock_port getBPins] 0] getBBox]] pin_x pin_y

set columns {}
set channel_edges {}
set tile_west {}
set tile_east {}
set tile_south {}
set tile_north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_tile"} {
    lappend tile_west [microns [[$inst getBBox] xMin]]
    lappend tile_east [microns [[$inst getBBox] xMax]]
    lappend tile_south [microns [[$inst getBBox] yMin]]
    lappend tile_north [microns [[$inst getBBox] yMax]]
    lassign [centre [[$inst findITerm clk] getBBox]] x y
    lappend columns [format %.3f $x]
    lappend channel_edges $y
  }
}
set columns [lsort -real -unique $columns]
if {[llength $columns] != 4} {
  error "clock tree: expected four tile columns, found $columns"
}
set channel_y [expr {([tcl::mathfunc::min {*}$channel_edges] + [tcl::mathfunc::max {*}$channel_edges]) / 2}]
set root_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set tile_west [tcl::mathfunc::min {*}$tile_west]
set tile_east [tcl::mathfunc::max {*}$tile_east]
set tile_south [tcl::mathfunc::min {*}$tile_south]
set tile_north [tcl::mathfunc::max {*}$tile_north]
set trunk_x [expr {$pin_x + 2.0}]

# SINKS
# Every sink leaves the port net now. SRAM clock pins wait until the register trees exist, because the tree builder
# would otherwise balance them on a macro tree of their own, ahead of the registers.
set ::sram_clock_pins {}
set tile_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_source getITerms] {
  set master [[$iterm getInst] getMaster]
  $iterm disconnect
  if {[$master getName] eq "fakeram7_256x256"} {
    lappend ::sram_clock_pins $iterm
  } elseif {[$master getName] eq "corr_tile"} {
    lappend tile_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}

# TRUNK
# Buffers stand at most 150 um apart along the L from the pin to the root, near the best spacing for a BUFx24
# on M6.
set trunk_step 150.0
set north_length [expr {$channel_y - $pin_y}]
set trunk_length [expr {$north_length + $root_x - $trunk_x}]
set stages [expr {int(ceil($trunk_length / $trunk_step))}]
set ::clock_trunk_nets {}
set net $clock_source
for {set stage 0} {$stage < $stages} {incr stage} {
  set distance [expr {$stage * $trunk_length / $stages + 3.0}]
  if {$distance < $north_length} {
    set x $trunk_x
    set y [expr {$pin_y + $distance}]
  } else {
    set x [expr {$trunk_x + $distance - $north_length}]
    set y $channel_y
  }
  set net [clock_buffer clock_trunk_$stage $trunk_master $x $y $net]
  lappend ::clock_trunk_nets $net
  lappend trunk_stages [list $x $y $net]
}

# H-TREE
# The root feeds one branch buffer for each half of the row, and each branch feeds the two taps of its half. Each
# tap drives the facing clock pins of one north and one south tile.
set root [clock_buffer clock_root $trunk_master $root_x $channel_y $net]
lappend ::clock_trunk_nets $root

set ::clock_taps {}
set branch_nets {}
foreach half {0 1} {
  set west [lindex $columns [expr {2 * $half}]]
  set east [lindex $columns [expr {2 * $half + 1}]]
  set branch [clock_buffer clock_branch_$half $trunk_master [expr {($west + $east) / 2}] $channel_y $root]
  lappend ::clock_trunk_nets $branch
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] x [list $west $east] {
    set tap [clock_buffer clock_tap_$column $trunk_master $x $channel_y $branch]
    lappend ::clock_taps clock_tap_$column
    dict set tap_nets $column $tap
    dict set branch_nets $column $branch
  }
}

proc nearest_column {iterm columns} {
  lassign [centre [[$iterm getInst] getBBox]] x y
  set best 0
  foreach column_x $columns {
    if {abs($x - $column_x) < abs($x - [lindex $columns $best])} {
      set best [lsearch $columns $column_x]
    }
  }
  return $best
}

foreach iterm $tile_pins {
  $iterm connect [dict get $tap_nets [nearest_column $iterm $columns]]
}

# REGIONS
# The top's registers fall into four regions. The buffers and ports west of the tiles lie beside the trunk's north
# leg, the merge lies east of the tiles, the feed stages lie in the channel at each tile column, and the job control
# lies in the strip south of the tiles. Each region has local roots for plain registers and for clock gates, so that
# the gated trees can be padded apart from the plain ones. The west region has a pair for each half of the row, and
# the merge, the farthest from the pin, one for each quarter of its height to keep its trees shallow. The roots stand
# at the centre of their sinks. Registers in the strips south or north of the tiles take roots of their own by column:
# in run N the job control shared its column's channel root, whose tree then ran from the channel to below the tiles
# and back, and whose channel leaves, at 634.9 ps, set the tree step's target for every other unit (581.0 ps with the
# strip root on the same placement).
set east_bands 4
set east_edges {}
set east_heights [lsort -real [lmap iterm [concat $register_pins $gate_pins] {
  lassign [centre [[$iterm getInst] getBBox]] x y
  if {$x <= $tile_east} {
    continue
  }
  set y
}]]
for {set band 1} {$band < $east_bands} {incr band} {
  lappend east_edges [lindex $east_heights [expr {$band * [llength $east_heights] / $east_bands}]]
}

proc region_of {iterm} {
  upvar tile_west tile_west tile_east tile_east tile_south tile_south tile_north tile_north columns columns \
    channel_y channel_y east_edges east_edges
  lassign [centre [[$iterm getInst] getBBox]] x y
  if {$x < $tile_west} {
    return [expr {$y >= $channel_y ? "west_north" : "west_south"}]
  } elseif {$x > $tile_east} {
    set band 0
    foreach edge $east_edges {
      if {$y >= $edge} {
        incr band
      }
    }
    return east_$band
  } elseif {$y < $tile_south} {
    return south_[nearest_column $iterm $columns]
  } elseif {$y > $tile_north} {
    return north_[nearest_column $iterm $columns]
  }
  return [nearest_column $iterm $columns]
}

set region_pins [dict create]
foreach iterm $register_pins {
  dict lappend region_pins "registers [region_of $iterm]" $iterm
}
foreach iterm $gate_pins {
  dict lappend region_pins "gates [region_of $iterm]" $iterm
}

# FEEDS
# The west region hangs on one buffer fed from the trunk stage nearest the corner of the trunk, so that the trunk
# carries one more load there. The merge is the farthest region from the pin, so a line of its own leaves the trunk
# ahead of the root and runs east along the channel, to arrive ahead of the H-tree. Its gate roots take the line one
# stage early, because each gate has a tree of its own below it. The channel roots hang on the branch above their
# tap, the first column's too. On the west buffer the first column's lane registers shared only two trunk stages with
# the channels that they feed in the far column, and the rest of the trunk then counted against them under OCV.
# A strip root hangs on the first trunk stage, beside the pins, and is padded up like the cfg_clk root there. START,
# WIDTH and HEIGHT cross from u_cfg_regs into u_job_control, and with both trees made of pads ahead of a short tree
# the two ends scale alike between corners. Hung on its column's branch, behind the trunk's wire, the
# job control clocked 55 ps after u_cfg_regs at FF and 33 ps before them at SS on run N's placement, so each
# crossing's hold padding at FF stood in its setup at SS; from the first stage it clocked 4 to 16 ps after them at FF
# and 16 ps before to 3 ps after them at SS.
set corner_stage [lindex [lsort -real -index 0 [lmap stage $trunk_stages {
  lassign $stage x y net
  list [expr {abs($x - $trunk_x) + abs($y - $channel_y)}] $net
}]] 0 1]
set west_pins {}
dict for {key pins} $region_pins {
  if {[string match *west* $key]} {
    set west_pins [concat $west_pins $pins]
  }
}
if {[llength $west_pins]} {
  lassign [mean_location $west_pins] west_x west_y
  set west_feed [clock_buffer clock_west $trunk_master $west_x $west_y $corner_stage]
  lappend ::clock_trunk_nets $west_feed
}

set east_pins {}
dict for {key pins} $region_pins {
  if {[string match *east* $key]} {
    set east_pins [concat $east_pins $pins]
  }
}
if {[llength $east_pins]} {
  lassign [mean_location $east_pins] east_x east_y
  set east_feed [lindex $trunk_stages end 2]
  set east_start [lindex $trunk_stages end 0]
  set east_stages [expr {int(ceil(($east_x - $east_start) / $trunk_step))}]
  for {set stage 1} {$stage <= $east_stages} {incr stage} {
    set x [expr {$east_start + $stage * ($east_x - $east_start) / $east_stages}]
    set east_gate_feed $east_feed
    set east_feed [clock_buffer clock_east_$stage $trunk_master $x [expr {$channel_y + 3.0}] $east_feed]
    lappend ::clock_trunk_nets $east_feed
  }
}

set ::clock_local_roots {}
set local_nets {}
dict for {key pins} $region_pins {
  lassign $key kind region
  if {[string match west* $region]} {
    set feed $west_feed
  } elseif {[string match east* $region] && $kind eq "gates"} {
    set feed $east_gate_feed
  } elseif {[string match east* $region]} {
    set feed $east_feed
  } elseif {[string match south* $region] || [string match north* $region]} {
    set feed [lindex $trunk_stages 0 2]
  } else {
    set feed [dict get $branch_nets [lindex [split $region _] end]]
  }
  lassign [mean_location $pins] x y
  set name clock_${kind}_$region
  set net [clock_buffer $name $trunk_master $x $y $feed]
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend ::clock_local_roots $name
  lappend local_nets $name
  puts "clock tree: $name at ([format %.1f $x], [format %.1f $y]) um, [llength $pins] sinks"
}

# CONFIGURATION CLOCK
# cfg_clk gets a root of its own beside its pin, where its tree is padded to match clk after the tree is built.
set config_port [$block findBTerm cfg_clk]
set config_source [$config_port getNet]
lassign [centre [[lindex [$config_port getBPins] 0] getBBox]] config_x config_y
set config_pins [$config_source getITerms]
foreach iterm $config_pins {
  $iterm disconnect
}
set config_net [clock_buffer clock_config_root $trunk_master $config_x [expr {$config_y + 3.0}] $config_source]
foreach iterm $config_pins {
  $iterm connect $config_net
}

# NON-DEFAULT RULE
# Trunk and H-tree take twice the spacing on M6 and M7, the layers that the global router keeps non-leaf clock nets
# on. Their width is three times the minimum, because the deck forbids a width of an even multiple there (M6.W.3 and
# M7.W.3).
create_ndr -name clock_trunk \
  -width {M1:M3 0.018 M4:M5 0.024 M6:M7 0.096 M8:M9 0.04} \
  -spacing {M1:M3 0.018 M4:M5 0.024 M6:M7 0.064 M8:M9 0.04}
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# LOCAL TREES
# The tree builder works only below the local roots and cfg_clk. Given no list, it would buffer the trunk again.
# GATED TREES
# Each gate becomes an ICGx5 and drives its registers through a tree of its own: the registers are split four ways
# along the longer side of their box until a group holds at most 16, and each group gets a buffer at its centre. The
# tree builder gave a group of 48 registers within 60 um four levels, where this gives one. Driven directly, such a
# group's leaf wires skewed it by up to 47 ps at global route.
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set group_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set group_buffers 0

proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex [centre [[$sink getInst] getBBox]] 0}]
  set ys [lmap sink $sinks {lindex [centre [[$sink getInst] getBBox]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap sink $sinks {list [lindex [centre [[$sink getInst] getBBox]] $axis] $sink}]]
  set sorted [lmap entry $keyed {lindex $entry 1}]
  set parts {}
  for {set part 0} {$part < 4} {incr part} {
    set members [lrange $sorted [expr {$part * [llength $sorted] / 4}] [expr {($part + 1) * [llength $sorted] / 4 - 1}]]
    if {[llength $members]} {
      lappend parts $members
    }
  }
  return $parts
}

# A group of 16 or fewer is split once more, in two at the widest gap between its registers along either axis, when
# its buffer would stand on a macro or more than 30 um from one of its registers. In run C a group of 16 feeder
# registers on both sides of the east SRAM column had its centre on the SRAM: the buffer was legalised beside it,
# 40 um from half of the registers, whose clock slew reached 180 ps at TT against 60.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

proc needs_split {sinks} {
  if {[llength $sinks] < 2} {
    return 0
  }
  lassign [mean_location $sinks] x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1 && $x < $x1 + 1 && $y > $y0 - 1 && $y < $y1 + 1} {
      return 1
    }
  }
  foreach sink $sinks {
    lassign [centre [[$sink getInst] getBBox]] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > 30} {
      return 1
    }
  }
  return 0
}

proc split_at_gap {sinks} {
  set widest -1
  foreach axis {0 1} {
    set keyed [lsort -real -index 0 [lmap sink $sinks {list [lindex [centre [[$sink getInst] getBBox]] $axis] $sink}]]
    for {set i 1} {$i < [llength $keyed]} {incr i} {
      set gap [expr {[lindex $keyed $i 0] - [lindex $keyed [expr {$i - 1}] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set sorted [lmap entry $keyed {lindex $entry 1}]
        set parts [list [lrange $sorted 0 [expr {$i - 1}]] [lrange $sorted $i end]]
      }
    }
  }
  return $parts
}

proc build_group {net sinks master} {
  upvar group_buffers group_buffers
  if {[llength $sinks] > 16} {
    set parts [split_sinks $sinks]
  } elseif {[needs_split $sinks]} {
    set parts [split_at_gap $sinks]
  } else {
    return
  }
  foreach part $parts {
    foreach sink $part {
      $sink disconnect
    }
    lassign [mean_location $part] x y
    set part_net [clock_buffer clock_group_$group_buffers $master $x $y $net]
    incr group_buffers
    foreach sink $part {
      $sink connect $part_net
    }
    build_group $part_net $part $master
  }
}

foreach iterm $gate_pins {
  set inst [$iterm getInst]
  $inst swapMaster $gate_master
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks $sink
    }
  }
  build_group $net $sinks $group_master
}
puts "clock tree: [llength $gate_pins] gates drive their registers through $group_buffers group buffers"
lappend local_nets [$config_net getName]
# The names go over as one string, since their escaped brackets would otherwise gain braces.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $local_nets]}"
puts "clock tree: trunk of $stages buffers, root at x $root_x um, taps at $columns um, channel at y $channel_y um"
puts "clock tree: [llength $tile_pins] tile pins, [llength $gate_pins] gates, [llength $register_pins] registers, [llength $config_pins] on cfg_clk, [llength $::sram_clock_pins] SRAMs held back"
