# SCAN HOLD
# The kit's scan flops check SI hold with no condition on SE as well as under it, so with scan_en held at 0 the
# functional repair would buffer every scan hop at the functional margin. The hops are repaired in the shift mode at
# their own margin instead. The exception exists only while a functional repair runs, so no SDC that the flow writes
# carries it and sign-off checks every SI pin in both modes.
proc scan_input_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
}

proc without_scan_hold {command} {
  set pins [scan_input_pins]
  puts "scan hold: [llength $pins] SI pins left out of the functional hold repair"
  set_false_path -hold -to $pins
  uplevel 1 $command
  unset_path_exceptions -hold -to $pins
}
