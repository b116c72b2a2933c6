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

# Flops on one leaf come together, in the order in which their leaf first appears along the segment. The fixed flops
# keep their places.
proc scan_leaf_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  return [concat {*}[dict values $groups]]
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

  set front [concat [lrange $front_flops 0 [expr {$fixed - 1}]] [scan_leaf_order [lrange $front_flops $fixed end]]]
  set back [concat [scan_leaf_order [lrange $back_flops 0 end-$fixed]] [lrange $back_flops end-[expr {$fixed - 1}] end]]
  incr before [expr {[scan_leaf_changes $front_flops] + [scan_leaf_changes $back_flops]}]
  incr after [expr {[scan_leaf_changes $front] + [scan_leaf_changes $back]}]

  scan_restitch $front_head $front $tile_input
  scan_restitch $back_head $back $tail
  incr chains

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
puts "scan reorder: $chains chains, leaf changes along the chains $before before and $after after, $removed buffers removed"
