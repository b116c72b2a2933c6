proc fail {message} {
  puts "FAIL hold buffers: $message"
  exit 1
}

# DATABASE
if {![info exists ::env(HOLD_ODB)] || $::env(HOLD_ODB) eq ""} {
  fail "HOLD_ODB is not set"
}
if {![file isfile $::env(HOLD_ODB)]} {
  fail "no database $::env(HOLD_ODB)"
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(HOLD_ODB) holds no design"
}
set design [expr {[info exists ::env(HOLD_DESIGN)] ? $::env(HOLD_DESIGN) : "libra_corr"}]
if {[$block getName] ne $design} {
  fail "$::env(HOLD_ODB) holds [$block getName], not $design"
}
set area_scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# NETLIST ACCESS
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Drivers and loads are kept as {iterm object} or {bterm object}, since a top port ends a path as well as a cell pin.
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] in {OUTPUT INOUT}} {
      lappend drivers [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [list bterm $bterm]
    }
  }
  return $drivers
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list bterm $bterm]
    }
  }
  return $loads
}

proc only_driver {net what} {
  if {$net eq "NULL"} {
    fail "$what is not connected"
  }
  set drivers [net_drivers $net]
  if {[llength $drivers] != 1} {
    fail "net [plain [$net getName]] at $what has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc pin_name {pin} {
  lassign $pin kind object
  if {$kind eq "bterm"} {
    return [plain [$object getName]]
  }
  return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

proc is_hold {inst} {
  return [info exists ::hold([$inst getName])]
}

# Plain buffers and inverters (port buffers, repair repeaters and other hold buffers) are looked through when a
# chain's ends are classified, so that a hold chain behind an input port's buffer still counts as a port path.
proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] &&
    [llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}]
}

proc source_of {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign $pin kind object
    if {$kind eq "bterm" || ![is_repeater [$object getInst]]} {
      return $pin
    }
    set input [lindex [signal_pins [$object getInst] INPUT] 0]
    set pin [only_driver [$input getNet] [pin_name [list iterm $input]]]
  }
  fail "no source within 64 repeaters of [pin_name $pin]"
}

proc sinks_of {pin} {
  set sinks {}
  set queue [list $pin]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    lassign $pin kind object
    if {$kind eq "bterm" || ![is_repeater [$object getInst]]} {
      lappend sinks $pin
      continue
    }
    set inst [$object getInst]
    if {[dict exists $seen [$inst getName]]} {
      fail "repeaters after [pin_name $pin] form a loop"
    }
    dict set seen [$inst getName] 1
    set net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
    if {$net eq "NULL" || ![llength [net_loads $net]]} {
      fail "repeater [plain [$inst getName]] drives nothing"
    }
    lappend queue {*}[net_loads $net]
  }
  return $sinks
}

proc pin_role {pin} {
  lassign $pin kind object
  if {$kind eq "bterm"} {
    set name [$object getName]
    if {[string match scan_in* $name]} {
      return "scan_in port"
    } elseif {[string match scan_out* $name]} {
      return "scan_out port"
    }
    return [expr {[$object getIoType] eq "INPUT" ? "input port" : "output port"}]
  }
  set master [[$object getInst] getMaster]
  set cell [$master getName]
  set terminal [[$object getMTerm] getName]
  if {$cell eq "corr_tile"} {
    return [expr {[string match scan_* $terminal] ? "tile scan" : "tile"}]
  } elseif {[string match fakeram* $cell]} {
    return "sram"
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell]} {
    switch -- $terminal {
      SI {return "scan data"}
      SE {return "scan enable"}
      CLK {return "clock"}
      D {return "register data"}
      Q - QN {return "register output"}
    }
    return "register $terminal"
  } elseif {[string match ICG* $cell]} {
    return [expr {$terminal in {CLK GCLK} ? "clock" : "gate enable"}]
  } elseif {[string match TIE* $cell]} {
    return "tie"
  }
  return "logic"
}

# A unit is the top-level instance that a pin belongs to. Cells that the flow adds at the top carry no prefix.
proc pin_unit {pin} {
  lassign $pin kind object
  if {$kind eq "bterm"} {
    return "port"
  }
  set name [plain [[$object getInst] getName]]
  if {[string first / $name] >= 0} {
    return [lindex [split $name /] 0]
  } elseif {[[[$object getInst] getMaster] getName] eq "corr_tile"} {
    return $name
  }
  return "top"
}

# HOLD BUFFERS
# The resizer's hold repair names every buffer that it inserts hold<N> and its output net net<N>. Some carry a
# module's prefix (u_warp_in/hold<N>), so the leaf name is matched, and the cell must be a buffer.
set own_cells 0
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $physical_types && ![string match BLOCK* [$master getType]]} {
    incr own_cells
  }
  if {![regexp {(^|/)hold[0-9]+$} [plain [$inst getName]]]} {
    continue
  }
  if {[llength [signal_pins $inst INPUT]] != 1 || [llength [signal_pins $inst OUTPUT]] != 1} {
    fail "[plain [$inst getName]] is named as a hold buffer but its [$master getName] is no buffer"
  }
  set hold([$inst getName]) $inst
}
set hold_count [array size hold]
if {!$hold_count} {
  fail "no hold buffer (hold<N>) in [$block getName] of $::env(HOLD_ODB)"
}
puts "hold buffers: $hold_count of $own_cells standard cells in [$block getName] ([file normalize $::env(HOLD_ODB)])"

# CHAINS
# A chain starts at a hold buffer whose input is driven by anything but a hold buffer, and takes every hold buffer
# below it. A buffer that no chain reaches must sit on a loop.
set chains {}
set traced [dict create]
foreach key [lsort [array names hold]] {
  set root $hold($key)
  set input [lindex [signal_pins $root INPUT] 0]
  set driver [only_driver [$input getNet] [pin_name [list iterm $input]]]
  lassign $driver kind object
  if {$kind eq "iterm" && [is_hold [$object getInst]]} {
    continue
  }

  set buffers {}
  set ends [dict create]
  set below [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    set name [$buffer getName]
    if {[dict exists $traced $name]} {
      fail "hold buffer [plain $name] is reached twice from [pin_name $driver]"
    }
    dict set traced $name 1
    lappend buffers $buffer
    dict set ends $name {}
    dict set below $name {}
    set output [lindex [signal_pins $buffer OUTPUT] 0]
    set net [$output getNet]
    only_driver $net [pin_name [list iterm $output]]
    set loads [net_loads $net]
    if {![llength $loads]} {
      fail "hold buffer [plain $name] drives nothing"
    }
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "iterm" && [is_hold [$object getInst]]} {
        lappend queue [$object getInst]
        dict lappend below $name [[$object getInst] getName]
      } else {
        dict lappend ends $name $load
      }
    }
  }
  lappend chains [list $root $driver $buffers $ends $below]
}
if {[dict size $traced] != $hold_count} {
  fail "[expr {$hold_count - [dict size $traced]}] hold buffers are on no chain from a driver (a loop of buffers)"
}
puts "chains: [llength $chains]"

# CLASSES
# Every buffer is classed by the source behind its chain's driver and the sinks behind its own loads, so that in a
# chain that branches, the buffers of a scan branch and of a functional branch count apart. A buffer ahead of a
# flop's output inverter delays the next flop's SI and the functional fanout alike, and is counted as shared.
set scan_roles {{scan data} {tile scan} {scan_out port}}
set functional_roles {{register data} logic {gate enable} {register output} {input port} {output port} tile}

proc functional_class {source_role sink_roles} {
  set stray [lmap role [lsort -unique [concat [list $source_role] $sink_roles]] {
    expr {$role in $::functional_roles ? [continue] : $role}
  }]
  if {[llength $stray]} {
    return "other: functional path with [join $stray {, }]"
  } elseif {$source_role eq "tile" || "tile" in $sink_roles} {
    return "into or out of a tile"
  } elseif {$source_role eq "input port" || "output port" in $sink_roles} {
    return "from or to a top port"
  }
  return "inside the top"
}

set records {}
foreach chain $chains {
  lassign $chain root driver buffers ends below
  set source [source_of $driver]
  set source_role [pin_role $source]
  set source_unit [pin_unit $source]
  set sinks [dict create]
  foreach buffer [lreverse $buffers] {
    set name [$buffer getName]
    set own {}
    foreach end [dict get $ends $name] {
      lappend own {*}[sinks_of $end]
    }
    foreach child [dict get $below $name] {
      lappend own {*}[dict get $sinks $child]
    }
    dict set sinks $name $own
  }

  foreach buffer $buffers {
    set own [dict get $sinks [$buffer getName]]
    set sink_roles [lsort -unique [lmap sink $own {pin_role $sink}]]
    set sink_units [lsort -unique [lmap sink $own {pin_unit $sink}]]
    set scan_sinks [lmap role $sink_roles {expr {$role in $scan_roles ? $role : [continue]}}]
    set functional_sinks [lmap role $sink_roles {expr {$role in $scan_roles ? [continue] : $role}}]

    if {$source_role eq "sram" || "sram" in $sink_roles} {
      set class "SRAM pin"
    } elseif {![llength $functional_sinks]} {
      if {$source_role eq "tile scan" || "tile scan" in $sink_roles} {
        set class "scan hop, into or out of a tile"
      } elseif {$source_role eq "scan_in port" || "scan_out port" in $sink_roles} {
        set class "scan hop, from or to a scan port"
      } elseif {$source_role eq "register output" && $sink_units eq [list $source_unit]} {
        set class "scan hop, inside one unit"
      } elseif {$source_role eq "register output"} {
        set class "scan hop, between units"
      } else {
        set class "other: scan hop from $source_role"
      }
    } elseif {![llength $scan_sinks]} {
      set class [functional_class $source_role $functional_sinks]
      if {![string match other:* $class]} {
        set class "functional, $class"
      }
    } else {
      set class [functional_class $source_role $functional_sinks]
      if {![string match other:* $class]} {
        set class "shared by a scan hop and a functional path $class"
      }
    }

    set master [$buffer getMaster]
    lappend records [list $class $source_unit [join $sink_units " "] \
      [expr {[$master getWidth] * [$master getHeight] / $area_scale}] [plain [$buffer getName]] [$master getName] \
      [plain [$root getName]] [llength $buffers] [pin_name $driver] [pin_name $source] $source_role \
      [llength $own] [pin_name [lindex $own 0]] [join $sink_roles ", "]]
  }
}

# TABLES
proc table {title records key_of} {
  set rows [dict create]
  foreach record $records {
    set key [{*}$key_of $record]
    lassign [expr {[dict exists $rows $key] ? [dict get $rows $key] : {0 0.0}}] buffers area
    dict set rows $key [list [incr buffers] [expr {$area + [lindex $record 3]}]]
  }
  set width [tcl::mathfunc::max 12 {*}[lmap key [dict keys $rows] {string length $key}]]
  puts ""
  puts [format "%-${width}s %8s %10s %7s" $title buffers "area um2" share]
  set total_buffers 0
  set total_area 0.0
  foreach {key row} [lsort -stride 2 -index {1 0} -integer -decreasing $rows] {
    lassign $row buffers area
    puts [format "%-${width}s %8d %10.2f %6.1f%%" $key $buffers $area [expr {100.0 * $buffers / $::hold_count}]]
    incr total_buffers $buffers
    set total_area [expr {$total_area + $area}]
  }
  puts [format "%-${width}s %8d %10.2f %6.1f%%" total $total_buffers $total_area \
    [expr {100.0 * $total_buffers / $::hold_count}]]
  if {$total_buffers != $::hold_count} {
    fail "the table of $title counts $total_buffers hold buffers, not $::hold_count"
  }
}

table "path class" $records {apply {{record} {lindex $record 0}}}
table "source unit -> sink units" $records {apply {{record} {return "[lindex $record 1] -> [lindex $record 2]"}}}

# BUFFERS OF NO CLASS
set others [lmap record $records {expr {[string match other:* [lindex $record 0]] ? $record : [continue]}}]
puts ""
if {![llength $others]} {
  puts "buffers of no class: none"
} else {
  puts "buffers of no class, first 20 of [llength $others]:"
  foreach record [lrange $others 0 19] {
    lassign $record class source_unit sink_units area buffer master root length driver source source_role sink_count \
      first_sink sink_roles
    puts "  $buffer (chain of $length from $root): $source ($source_role) to $sink_count sinks ($sink_roles),\
      first $first_sink"
  }
}

# BUFFER LIST
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
  set file [open $::env(HOLD_LIST) w]
  puts $file [join {class source_unit sink_units area_um2 buffer cell chain_root chain_buffers driver source \
    source_role sinks first_sink sink_roles} \t]
  foreach record $records {
    puts $file [join [lreplace $record 3 3 [format %.4f [lindex $record 3]]] \t]
  }
  close $file
  puts ""
  puts "buffers written to $::env(HOLD_LIST)"
}
