# Layout tool commands that OpenROAD lacks, under the names the flow scripts call

# Extraction for timing
proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# Markers left by detailed routing, mended; returns the count that remains
proc mend_route_markers {} {
  return [finish_route]
}

# Opens, dead ends and rings by metal alone; returns the fault count
proc wiring_faults {} {
  return [check_wiring]
}

# Timing repair on extracted parasitics with rerouting
proc repair_routed {args} {
  repair_routed_timing {*}$args
}

# Rules for extraction, which the estimates before routing follow too
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Detailed routing that stops after the given seconds with the violations it has
proc detailed_route_within {seconds args} {
  detailed_route {*}$args -droute_time_limit $seconds
}
