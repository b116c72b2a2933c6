# HOLD DELAY CELLS
# The platform bars the kit's delay cells (HB1xp67 to HB4xp67) from every repair, and the flow keeps that bar for setup
# and slew repair: their output is weak, and run C's repair, which could use them, gave two long feeder nets a routed
# slew of 471 ps. A hold buffer is another case. It sits between a driver and its failing loads and lengthens a path
# that has slack to spare, and the resizer picks its hold cell by delay per area. At the fast corner HB4xp67 gives
# about 38 ps for 0.102 um2 where BUFx2 gives about 17 ps for 0.073 um2, so one delay cell takes the place of a chain
# of two or three buffers (run K: 13,867 hold buffers in 9,003 chains, 1,121 port chains of 2.9 buffers on average).
# The cells named in HOLD_DELAY_CELLS are freed for the hold repair that the command runs, and barred again after it.
# The repair inserts one cell type throughout, and skips an endpoint whose setup slack can't take that cell's delay
# (about 75 ps at SS for HB4xp67), so the command then runs once more with the cells barred, and BUFx2 mends what is
# left. With the variable unset or empty the command runs once, as it is.
# Paths from the input ports are left to the buffer pass. A delay cell costs about three times its fast-corner delay
# at SS and a BUFx2 about twice, and a port's budget counts from the mean clock arrival, which flat timing takes over
# the tiles' registers as well and finds later than the top's own. In run N three HB4xp67 cells behind s_warp_tdata[3]
# added 393 ps at SS, flat timing read that path at -11.6 ps, and the final database held it at +121.6 ps of hold at FF.
# Every endpoint that an input port reaches is left to the buffer pass as well, since a delay cell placed there for a
# path inside the level also lies on the port's path. In run P one HB4xp67 at u_frame1_in/beats_left[4]/D, placed for
# a path inside the top, gave flat timing -7.3 ps of setup at SS from s_frame1_tvalid.
proc port_endpoints {} {
  set endpoints {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend endpoints [get_property $path_end endpoint]
  }
  return [lsort -unique $endpoints]
}

proc with_hold_delay_cells {command} {
  if {![info exists ::env(HOLD_DELAY_CELLS)] || [string trim $::env(HOLD_DELAY_CELLS)] eq ""} {
    return [uplevel 1 $command]
  }
  set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  if {[llength $cells] == 0} {
    error "hold cells: HOLD_DELAY_CELLS ($::env(HOLD_DELAY_CELLS)) matches no library cell"
  }
  puts "hold cells: [llength $cells] delay cells freed for the hold repair"
  unset_dont_use $cells
  set inputs [all_inputs -no_clocks]
  set endpoints [port_endpoints]
  puts "hold cells: the paths from [llength $inputs] input ports and to the [llength $endpoints] endpoints that they\
    reach are left to the buffer pass"
  set_false_path -hold -from $inputs
  if {[llength $endpoints]} {
    set_false_path -hold -to $endpoints
  }
  set status [catch {uplevel 1 $command} result options]
  unset_path_exceptions -hold -from $inputs
  if {[llength $endpoints]} {
    unset_path_exceptions -hold -to $endpoints
  }
  set_dont_use $cells
  if {$status != 0} {
    return -options $options $result
  }
  puts "hold cells: delay cells barred again; the repair runs once more with buffers"
  return [uplevel 1 $command]
}
