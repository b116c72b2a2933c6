# Scan chains are stitched on the globally placed database, so that detailed placement and timing repair see them.
# A chain runs from a head (an input port, or a hardened block's scan output pin) through a list of flops to a tail
# (an output port, or a block's scan input pin). SDFH has only QN, so every flop inverts the shifted data.

# FLOPS OF ONE CLOCK
# Before the tree is built a flop's clock net is the port's net, or the output of a clock gate or buffer on it.
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        [scan_clock_source [$inst findITerm CLK]] eq $clock_port} {
      lappend flops $inst
    }
  }
  return $flops
}

# ORDER BY LOCATION
# The flops are cut into strips of equal count from west to east, one strip a chain. Each strip runs down its
# west half and back up its east half, row band by row band, so that a chain starts and ends at the north edge.
proc scan_center {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_serpentine {flops downward band} {
  set keyed {}
  foreach flop $flops {
    set row [expr {[scan_center $flop y] / $band}]
    if {$downward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [scan_center $flop x] $flop]
  }
  set ordered {}
  set previous ""
  set westward 0
  set row_flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry row x flop
    if {$row ne $previous && $previous ne ""} {
      lappend ordered {*}[expr {$westward ? [lreverse $row_flops] : $row_flops}]
      set westward [expr {!$westward}]
      set row_flops {}
    }
    set previous $row
    lappend row_flops $flop
  }
  lappend ordered {*}[expr {$westward ? [lreverse $row_flops] : $row_flops}]
  return $ordered
}

proc scan_chain_order {flops count {band_um 2.16}} {
  set band [ord::microns_to_dbu $band_um]
  set keyed [lmap flop $flops {list [scan_center $flop x] $flop}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] 1 $band]
    set east [scan_serpentine [lrange $strip $half end] 0 $band]
    lappend chains [concat $west $east]
  }
  return $chains
}

# PORT BUFFERS
# Scan ports get their own buffer beside the pin, as placement gave every other port.
proc scan_port_buffer {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  set buffer [odb::dbInst_create $block $master $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The RTL ties scan outputs low until they are stitched.
proc scan_free_output {bterm} {
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan stitch: [$bterm getName] is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  return $net
}

# STITCH
proc scan_stitch {head flops tail} {
  set block [ord::get_db_block]
  if {![llength $flops]} {
    error "scan stitch: empty chain"
  }

  if {[string match *dbBTerm $head]} {
    set buffer [scan_port_buffer $head]
    [$buffer findITerm A] connect [$head getNet]
    set net [odb::dbNet_create $block [$buffer getName]_out]
    [$buffer findITerm Y] connect $net
  } else {
    set net [$head getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [[$head getInst] getName]_[[$head getMTerm] getName]_scan]
      $head connect $net
    }
  }

  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
  }

  if {[string match *dbBTerm $tail]} {
    set port_net [scan_free_output $tail]
    set buffer [scan_port_buffer $tail]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    $tail disconnect
    $tail connect $net
  }
}

# CHECK
# Walks a chain back from its tail to its head, through buffers and the hold repair's delay cells (HB1xp67 to HB4xp67,
# whose input is A as well). Returns the head's name and the flops passed, counting a hardened block's own chain
# (scan_out[N] back to scan_in[N] of the same instance) as one crossing.
proc scan_trace {tail} {
  set net [$tail getNet]
  set length 0
  set crossings {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      set head [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
      return [list $head $length $crossings]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* [$master getName]]} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB\d)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
      lappend crossings [$inst getName]/$index
      set net [[$inst findITerm scan_in\[$index\]] getNet]
    } else {
      return [list [$inst getName]/$pin $length $crossings]
    }
  }
  return [list "" $length $crossings]
}
