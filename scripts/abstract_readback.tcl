# ============================================================================
# abstract_readback.tcl : hand-off LEF and Liberty on a wrapper netlist
# ============================================================================
# Environment: VIEWS, CORNER, WORK (holds pbex_stub.v)

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set views $env(VIEWS)
set corner $env(CORNER)

read_lef $platform/lef/sg13g2_tech.lef

puts "readback: reading $views/pbex.lef and $views/pbex_$corner.lib"
read_lef $views/pbex.lef
read_liberty $views/pbex_$corner.lib
read_verilog $env(WORK)/pbex_stub.v
link_design pbex_stub
puts "readback: read"

# Size and signal pins of the abstract, and ports of the timing view
set master [[ord::get_db] findMaster pbex]
set out [open $env(WORK)/pbex_$corner.pins w]
if {$master ne "NULL"} {
  puts $out [list size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      puts $out [list lef [$mterm getName] [string tolower [$mterm getIoType]]]
    }
  }
}
foreach port [get_lib_pins -quiet pbex_$corner/pbex/*] {
  puts $out [list liberty [get_property $port name] [get_property $port direction]]
}

# Timing arcs that the level's interface requires, FROM:TO in ARCS
if {[info exists env(ARCS)]} {
  foreach arc $env(ARCS) {
    lassign [split $arc :] from to
    set edges [get_timing_edges -from [get_pins u_pbex/$from] -to [get_pins u_pbex/$to]]
    puts $out [list arc $from $to [llength $edges]]
  }
}
close $out
