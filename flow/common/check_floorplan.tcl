read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block [ord::get_db_block]
set failures {}

# LEVEL RULES
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/floorplan_rules.tcl

# SCAN FLOPS
# The scan enable may reach a flop through the buffers that placement added, and through the hold repair's delay cells.
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB\d)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set sources [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend failures "[$inst getName] ($master) has no scan"
  } elseif {[string match SDF* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $sources $net]} {
      dict set sources $net [buffered_source $net]
    }
    if {[dict get $sources $net] ne $scan_enable} {
      lappend failures "[$inst getName] has its scan enable off scan_en"
    }
  }
}
puts "scan flops $scan_flops"
if {!$scan_flops} {
  lappend failures "no scan flops"
}

# SCAN CHAINS
# Chains are stitched after global placement, so earlier databases are not judged here.
set stage [string range $::env(CHECK_ODB) 0 2]
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN_NAME)/scan_chains.tcl] && [string compare $stage 3_3] >= 0} {
  source $::env(FLOW_DIR)/common/scan_stitch.tcl
  set stitched 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    lassign [scan_trace $bterm] head length crossings
    if {$head ne "scan_in\[$index\]"} {
      lappend failures "scan_out\[$index\] traces back to '$head', not scan_in\[$index\]"
    }
    puts "chain $index: $length flops[expr {[llength $crossings] ? ", through [join $crossings {, }]" : ""}]"
    incr stitched $length
    incr chains
  }
  if {!$chains} {
    lappend failures "no scan chains"
  }
  if {$stitched != $scan_flops} {
    lappend failures "$stitched of $scan_flops scan flops are on a chain"
  }
}

# VERDICT
foreach failure [lrange $failures 0 19] {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "floorplan check failed with [llength $failures] findings"
  exit 1
}
puts "floorplan check passed"
