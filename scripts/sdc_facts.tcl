# ============================================================================
# sdc_facts.tcl : clocks of a timing session, one a line
# ============================================================================

proc write_clock_facts {path} {
  set out [open $path w]
  foreach clock [all_clocks] {
    set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
    puts $out [list [get_property $clock name] [get_property $clock period] \
      [get_property $clock is_propagated] $sources]
  }
  close $out
}
