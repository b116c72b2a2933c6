source $::env(FLOW_DIR)/common/scan_stitch.tcl

# SEGMENTS
# A segment runs from a head net to a tail pin: scan_in port to a tile's scan input, or a tile's scan output to the
# scan_out port. Walking back from the tail gives its flops, the buffers between them and the head net, which the
# port's buffer or the tile drives.
proc scan_segment {tail} {
  set net [$tail getNet]
  set flops {}
  set buffers {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] && ![string match scan*_buffer [$inst getName]]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list [lreverse $flops] $buffers $net]
}

# ORDER
# A point is a location and a leaf. A tile pin has no leaf and joins any leaf without a change.
proc scan_location {object} {
  if {[string match *dbITerm $object] && [[[$object getInst] getMaster] isBlock]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[string match *dbITerm $object]} {
    set object [$object getInst]
  }
  return [list [scan_center $object x] [scan_center $object y]]
}

proc scan_point {object} {
  set leaf ""
  if {[string match *dbInst $object]} {
    set leaf [[[$object findITerm CLK] getNet] getName]
  }
  return [concat [scan_location $object] [list $leaf $object]]
}

# A leaf change costs more than any wire on the die, so no step below adds one.
proc scan_hop {from to} {
  lassign $from from_x from_y from_leaf
  lassign $to to_x to_y to_leaf
  set length [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
  if {$from_leaf ne $to_leaf && $from_leaf ne "" && $to_leaf ne ""} {
    set length [expr {$length + 100000000}]
  }
  return $length
}

# Flops on one leaf come together. From the last flop placed, the walk takes the leaf with the nearest flop left,
# enters it there and runs through its flops nearest first.
proc scan_leaf_walk {start flops} {
  set groups [dict create]
  foreach flop $flops {
    set point [scan_point $flop]
    dict lappend groups [lindex $point 2] $point
  }
  set last $start
  set order [list $start]
  while {[dict size $groups]} {
    set best ""
    dict for {leaf points} $groups {
      foreach point $points {
        set length [scan_hop [lreplace $last 2 2 ""] $point]
        if {$best eq "" || $length < $best} {
          set best $length
          set nearest $leaf
        }
      }
    }
    set points [dict get $groups $nearest]
    dict unset groups $nearest
    while {[llength $points]} {
      set best ""
      set index 0
      foreach point $points {
        set length [scan_hop $last $point]
        if {$best eq "" || $length < $best} {
          set best $length
          set next $index
        }
        incr index
      }
      set last [lindex $points $next]
      lappend order $last
      set points [lreplace $points $next $next]
    }
  }
  return $order
}

# The walk leaves stragglers that it collects with long hops. 2-opt passes between the fixed ends of the segment
# reverse any stretch whose reversal shortens the chain.
proc scan_shorten {points} {
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count - 2} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count - 1} {incr last} {
        set before [lindex $points $first-1]
        set head [lindex $points $first]
        set tail [lindex $points $last]
        set after [lindex $points $last+1]
        set gain [expr {[scan_hop $before $head] + [scan_hop $tail $after] - [scan_hop $before $tail] - [scan_hop $head $after]}]
        if {$gain > 0} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set improved 1
        }
      }
    }
  }
  return $points
}

proc scan_leaf_order {start flops end} {
  set points [scan_leaf_walk [scan_point $start] $flops]
  lappend points [scan_point $end]
  return [lmap point [lrange [scan_shorten $points] 1 end-1] {lindex $point 3}]
}

proc scan_restitch {head flops tail} {
  set input [[lindex $flops 0] findITerm SI]
  $input disconnect
  $input connect $head
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set input [[lindex $flops $index] findITerm SI]
    $input disconnect
    $input connect [[[lindex $flops [expr {$index - 1}]] findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect [[[lindex $flops end] findITerm QN] getNet]
}

# A hop that has to stay long gets a buffer beside its driving flop, because the placement estimate reads such a wire
# far faster than extraction does and the repair then leaves it. Hops from a tile are left out, since the tile drives
# its scan outputs through its own buffers.
proc scan_hop_buffer {load name} {
  set block [ord::get_db_block]
  set net [$load getNet]
  set driver [[$net getFirstOutput] getInst]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  $load disconnect
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $output
  $load connect $output
}

proc scan_hop_length {load} {
  set driver [[$load getNet] getFirstOutput]
  if {[[[$driver getInst] getMaster] isBlock]} {
    return 0
  }
  lassign [scan_location $driver] from_x from_y
  lassign [scan_location $load] to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

proc scan_leaf_changes {flops} {
  set changes 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# REORDER
set block [ord::get_db_block]
set fixed 10
set before 0
set after 0
set removed 0
set chains 0
set hop_limit [ord::microns_to_dbu 60.0]
set hop_buffers 0
set lengths [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set port_buffer [[$bterm getNet] getFirstOutput]
  set tail [[$port_buffer getInst] findITerm A]
  lassign [scan_segment $tail] back_flops back_buffers back_head
  set tile_output [$back_head getFirstOutput]
  if {$tile_output eq "NULL" || ![[[$tile_output getInst] getMaster] isBlock]} {
    continue
  }
  regexp {\[(\d+)\]} [[$tile_output getMTerm] getName] -> tile_chain
  set tile_input [[$tile_output getInst] findITerm scan_in\[$tile_chain\]]
  lassign [scan_segment $tile_input] front_flops front_buffers front_head
  dict set lengths $chain [expr {[llength $front_flops] + [llength $back_flops]}]

  set front_body [scan_leaf_order [lindex $front_flops $fixed-1] [lrange $front_flops $fixed end] $tile_input]
  set front [concat [lrange $front_flops 0 $fixed-1] $front_body]
  set back_body [scan_leaf_order $tile_output [lrange $back_flops 0 end-$fixed] [lindex $back_flops end-[expr {$fixed - 1}]]]
  set back [concat $back_body [lrange $back_flops end-[expr {$fixed - 1}] end]]
  incr before [expr {[scan_leaf_changes $front_flops] + [scan_leaf_changes $back_flops]}]
  incr after [expr {[scan_leaf_changes $front] + [scan_leaf_changes $back]}]

  scan_restitch $front_head $front $tile_input
  scan_restitch $back_head $back $tail
  incr chains

  # Long hops
  set loads [concat [lmap flop [concat $front_body $back_body] {$flop findITerm SI}] [list $tile_input]]
  lappend loads [[lindex $back_flops end-[expr {$fixed - 1}]] findITerm SI]
  foreach load $loads {
    if {[scan_hop_length $load] > $hop_limit} {
      scan_hop_buffer $load chain_hop_buffer_$hop_buffers
      incr hop_buffers
    }
  }

  # Chain buffers left without loads go.
  foreach buffer [concat $front_buffers $back_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
}

# CHECK
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    lassign [scan_trace $bterm] head found crossings
    if {$head ne "scan_in\[$chain\]" || ([dict exists $lengths $chain] && $found != [dict get $lengths $chain])} {
      error "scan reorder: chain $chain reaches '$head' after $found flops"
    }
  }
}
puts "scan reorder: $chains chains, leaf changes along the chains $before before and $after after, $removed buffers removed, $hop_buffers hops over 60 um buffered"
