source $::env(SCRIPTS_DIR)/util.tcl

# ONE CORNER
# Only this corner's libraries are read. With several corners loaded, every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# CONSTRAINTS AND PARASITICS
set ::timing_view 1
if {[string index $::env(VIEW_SOURCE) 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# VIEWS
# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  # SUPPLY PINS
  # The grid's own pins are on its top layer. The straps on the other layers in VIEW_SUPPLY_LAYERS become pin shapes of
  # their net for the abstract only, since this session saves no database.
  if {[info exists ::env(VIEW_SUPPLY_LAYERS)]} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      set bterm [$block findBTerm [$net getName]]
      set pinned {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pinned [[$box getTechLayer] getName]
        }
      }
      set bpin NULL
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set layer [$wire getTechLayer]
          if {[$wire isVia] || [$layer getName] ni $::env(VIEW_SUPPLY_LAYERS) || [$layer getName] in $pinned} {
            continue
          }
          if {$bpin eq "NULL"} {
            set bpin [odb::dbBPin_create $bterm]
            $bpin setPlacementStatus FIRM
          }
          odb::dbBox_create $bpin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
      }
    }
  }

  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
