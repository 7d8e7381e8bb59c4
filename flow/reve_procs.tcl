# ============================================================================
# reve_procs.tcl : revision E nets, spares and forms of the change
# ============================================================================

proc reve_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

proc reve_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc reve_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc reve_master {inst} {
  return [[$inst getMaster] getName]
}

# ============================================================================
# D's nets
# ============================================================================

# The eq_ready port's own cell, the net into it, and the inverted ready net
# before D's last inverter
proc reve_ready_nets {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $::reve_ready_port] getNet]
  set output_cell [[reve_driver $port_net] getInst]
  if {![string match sg13g2_buf* [reve_master $output_cell]] && ![string match sg13g2_dlygate* [reve_master $output_cell]]} {
    error "$::reve_ready_port is driven by [reve_master $output_cell], not a buffer"
  }
  set ready [reve_pin_net $output_cell A]
  set last_gate [[reve_driver $ready] getInst]
  if {![string match sg13g2_inv* [reve_master $last_gate]]} {
    error "ready net [$ready getName] is driven by [reve_master $last_gate], not an inverter"
  }
  return [dict create port $port_net output_cell $output_cell ready $ready ready_n [reve_pin_net $last_gate A]]
}

# The eq_valid port after its input buffer, since sign-off wants a buffer
# between every port and its logic
proc reve_valid_net {} {
  set net [[[ord::get_db_block] findBTerm $::reve_valid_port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf* [reve_master [[lindex $loads 0] getInst]]]} {
    error "$::reve_valid_port has no input buffer"
  }
  return [reve_pin_net [[lindex $loads 0] getInst] X]
}

# D's two ready multiplexers: the outer one on the frame start flag, and the
# inner one on its input 0 on the symbol start flag, each select driven by
# the flag's input buffer
proc reve_flag_muxes {ready} {
  set net $ready
  while {1} {
    set inst [[reve_driver $net] getInst]
    if {[string match sg13g2_mux2* [reve_master $inst]]} {
      break
    }
    if {![string match sg13g2_inv* [reve_master $inst]] && ![string match sg13g2_buf* [reve_master $inst]]} {
      error "ready logic reaches [reve_master $inst] before a multiplexer"
    }
    set net [reve_pin_net $inst A]
  }
  set outer $inst
  set inner [[reve_driver [reve_pin_net $outer A0]] getInst]
  foreach {mux port} [list $outer eq_frame_start $inner eq_symbol_start] {
    set buffer [[reve_driver [reve_pin_net $mux S]] getInst]
    if {[reve_pin_net $buffer A] ne [[[ord::get_db_block] findBTerm $port] getNet]} {
      error "select of [$mux getName] does not come from $port"
    }
  }
  return [list $outer $inner]
}

# Every copy of the register's output through buffers and inverters, with
# its polarity (1 true, 0 inverted)
proc reve_register_copies {register} {
  set flop ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub {\$[^$]*$} [string map {\\ {}} [$inst getName]] {}] eq $register} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    error "no register $register in the database"
  }
  set copies [list [list [reve_pin_net $flop Q] 1]]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    lassign [lindex $copies $index] net polarity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      switch -glob -- [reve_master $inst] {
        sg13g2_buf* { lappend copies [list [reve_pin_net $inst X] $polarity] }
        sg13g2_inv* { lappend copies [list [reve_pin_net $inst Y] [expr {1 - $polarity}]] }
      }
    }
  }
  return $copies
}

proc reve_distance {iterm x y} {
  lassign [reve_pin_place $iterm] px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

proc reve_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc reve_pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The copy of the given polarity with a pin nearest a point
proc reve_nearest_copy {copies polarity x y} {
  set best ""
  set best_distance 0
  foreach copy $copies {
    lassign $copy net sense
    if {$sense != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      set distance [reve_distance $iterm $x $y]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no copy of $::reve_reset_register of polarity $polarity"
  }
  return $best
}

# ============================================================================
# Edits
# ============================================================================

# Touched nets, and among them those that lost a pin
proc reve_cut {iterm} {
  set old [$iterm getNet]
  if {$old ne "NULL" && ![dict exists $::reve_before [$old getName]]} {
    dict set ::reve_before [$old getName] [reve_net_pins $old]
  }
  if {$old ne "NULL"} {
    dict set ::reve_touched [$old getName] $old
    dict set ::reve_cut [$old getName] $old
    $iterm disconnect
  }
}

proc reve_rewire {iterm net} {
  if {![dict exists $::reve_before [$net getName]]} {
    dict set ::reve_before [$net getName] [reve_net_pins $net]
  }
  reve_cut $iterm
  $iterm connect $net
  dict set ::reve_touched [$net getName] $net
  dict lappend ::reve_new_pins [$net getName] $iterm
}

# Applies one form at one place. Returns the cells used and the nets that it
# touched.
proc reve_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {reve_pin_name $iterm}]]
}

# A tie net whose spare input was taken off and put back has its pins of D
# again, and is no touched net
proc reve_result {cells} {
  dict for {name net} $::reve_touched {
    if {[dict exists $::reve_before $name] && [dict get $::reve_before $name] eq [reve_net_pins $net]} {
      dict unset ::reve_touched $name
      dict unset ::reve_cut $name
    }
  }
  return [list $cells [dict values $::reve_touched] [dict values $::reve_cut]]
}

proc reve_apply {form place output} {
  set block [ord::get_db_block]
  set ::reve_touched [dict create]
  set ::reve_cut [dict create]
  set ::reve_new_pins [dict create]
  set ::reve_before [dict create]
  set nets [reve_ready_nets]
  set valid [reve_valid_net]
  set copies [reve_register_copies $::reve_reset_register]

  set cells [list]
  foreach suffix [dict get $::reve_forms $form] {
    set inst [reve_inst spare_${place}_$suffix]
    $inst setDoNotTouch 0
    lappend cells $inst
  }
  set x [expr {([[[lindex $cells 0] getBBox] xMin] + [[[lindex $cells 0] getBBox] xMax]) / 2}]
  set y [expr {([[[lindex $cells 0] getBBox] yMin] + [[[lindex $cells 0] getBBox] yMax]) / 2}]
  set out_of_reset   [reve_nearest_copy $copies 1 $x $y]
  set out_of_reset_n [reve_nearest_copy $copies 0 $x $y]

  # Every input off its tie first
  set ::reve_ties [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set ::reve_ties [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet]
        reve_cut $iterm
      }
    }
  }

  set result [odb::dbNet_create $block reve_ready]
  dict set ::reve_touched reve_ready $result
  dict set ::reve_cut reve_ready $result
  switch -- $form {
    mux {
      set gate [lindex $cells 0]
      reve_rewire [$gate findITerm S]  $valid
      reve_rewire [$gate findITerm A1] [dict get $nets ready]
      reve_rewire [$gate findITerm A0] $out_of_reset
      set output_pin [$gate findITerm X]
    }
    aoi {
      set gate [lindex $cells 0]
      reve_rewire [$gate findITerm A1] [dict get $nets ready_n]
      reve_rewire [$gate findITerm A2] $valid
      reve_rewire [$gate findITerm B1] $out_of_reset_n
      set output_pin [$gate findITerm Y]
    }
    nor {
      lassign $cells first second inverter
      set valid_n [odb::dbNet_create $block reve_valid_n]
      set held [odb::dbNet_create $block reve_held]
      dict set ::reve_cut reve_valid_n $valid_n
      dict set ::reve_cut reve_held $held
      reve_rewire [$inverter findITerm A] $valid
      reve_rewire [$inverter findITerm Y] $valid_n
      reve_rewire [$first findITerm A] [dict get $nets ready]
      reve_rewire [$first findITerm B] $valid_n
      reve_rewire [$first findITerm Y] $held
      reve_rewire [$second findITerm A] $held
      reve_rewire [$second findITerm B] $out_of_reset_n
      set output_pin [$second findITerm Y]
    }
    mux_inverted {
      # The multiplexer stands between D's two output inverters: inverted
      # ready on input 1, inverted out_of_reset on input 0, so that D's second
      # inverter drives the output cell as before and D's first drives the
      # leg to the multiplexer
      set gate [lindex $cells 0]
      set last [[reve_driver [dict get $nets ready]] getInst]
      set ready_n [dict get $nets ready_n]
      if {[llength [$ready_n getITerms]] != 2 || [llength [$ready_n getBTerms]] != 0} {
        error "net [$ready_n getName] between the output inverters has other pins"
      }
      set gated_n [odb::dbNet_create $block reve_ready_n]
      dict set ::reve_cut reve_ready_n $gated_n
      reve_rewire [$gate findITerm S]  $valid
      reve_rewire [$gate findITerm A1] $ready_n
      reve_rewire [$gate findITerm A0] $out_of_reset_n
      reve_rewire [$gate findITerm X]  $gated_n
      reve_rewire [$last findITerm A]  $gated_n
      odb::dbNet_destroy $result
      dict unset ::reve_touched reve_ready
      dict unset ::reve_cut reve_ready
      return [reve_result $cells]
    }
    gate_inverters {
      # D's two inverters between the outer ready multiplexer and the output
      # cell are freed by joining the multiplexer's output to the output cell
      # (they invert twice), and each serves as the inverter of one flag's
      # gate, beside the multiplexer whose select it drives. The spare NANDs
      # take the flag and eq_valid.
      lassign [reve_flag_muxes [dict get $nets ready]] outer inner
      set output_cell [dict get $nets output_cell]
      set last [[reve_driver [dict get $nets ready]] getInst]
      set first [[reve_driver [dict get $nets ready_n]] getInst]
      set mux_out [reve_pin_net $first A]
      if {[[reve_driver $mux_out] getInst] ne $outer} {
        error "the first output inverter is not driven by the outer ready multiplexer"
      }
      foreach net [list $mux_out [dict get $nets ready_n] [dict get $nets ready]] {
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
          error "net [$net getName] between the ready multiplexer and the output cell has other pins"
        }
      }
      reve_rewire [$output_cell findITerm A] $mux_out
      lassign $cells frame_nand symbol_nand
      foreach {mux name nand inverter} [list $outer frame_start $frame_nand $first \
                                             $inner symbol_start $symbol_nand $last] {
        set flag [reve_pin_net $mux S]
        set gated_n [odb::dbNet_create $block reve_${name}_n]
        dict set ::reve_cut reve_${name}_n $gated_n
        reve_rewire [$nand findITerm A] $flag
        reve_rewire [$nand findITerm B] $valid
        reve_rewire [$nand findITerm Y] $gated_n
        reve_rewire [$inverter findITerm A] $gated_n
        reve_rewire [$mux findITerm S] [reve_pin_net $inverter Y]
      }
      odb::dbNet_destroy $result
      dict unset ::reve_touched reve_ready
      dict unset ::reve_cut reve_ready
      return [reve_result $cells]
    }
    gate - gate_mux - gate_buffer - gate_frame_mux - gate_symbol_mux {
      lassign [reve_flag_muxes [dict get $nets ready]] outer inner
      set left $cells

      # A spare buffer on the eq_valid port's own net gives the gates their
      # copy of eq_valid, since the port's input buffer drives the long net
      # into the core
      if {[string match sg13g2_buf* [reve_master [lindex $left 0]]]} {
        set buffer [lindex $left 0]
        set left [lrange $left 1 end]
        set valid [odb::dbNet_create $block reve_valid]
        dict set ::reve_cut reve_valid $valid
        reve_rewire [$buffer findITerm A] [[$block findBTerm $::reve_valid_port] getNet]
        reve_rewire [$buffer findITerm X] $valid
      }
      foreach {mux name} [list $outer frame_start $inner symbol_start] {
        set flag [reve_pin_net $mux S]
        set gated [odb::dbNet_create $block reve_$name]
        dict set ::reve_cut reve_$name $gated
        set first [lindex $left 0]
        set left [lrange $left 1 end]

        # A spare multiplexer is the AND gate alone, with input 0 kept tied.
        # The flag takes the select, and eq_valid, whose buffer drives the
        # long net into the core, the faster data input.
        if {[string match sg13g2_mux2* [reve_master $first]]} {
          reve_rewire [$first findITerm S] $flag
          reve_rewire [$first findITerm A1] $valid
          [$first findITerm A0] connect [dict get $::reve_ties [$first getName]/A0]
          reve_rewire [$first findITerm X] $gated
          reve_rewire [$mux findITerm S] $gated
          continue
        }

        # Otherwise a NAND and an inverter, where a spare NOR serves as the
        # inverter with its second input kept tied
        set inverter [lindex $left 0]
        set left [lrange $left 1 end]
        set gated_n [odb::dbNet_create $block reve_${name}_n]
        dict set ::reve_cut reve_${name}_n $gated_n
        reve_rewire [$first findITerm A] $flag
        reve_rewire [$first findITerm B] $valid
        reve_rewire [$first findITerm Y] $gated_n
        reve_rewire [$inverter findITerm A] $gated_n
        reve_rewire [$inverter findITerm Y] $gated
        if {[string match sg13g2_nor2* [reve_master $inverter]]} {
          [$inverter findITerm B] connect [dict get $::reve_ties [$inverter getName]/B]
        }
        reve_rewire [$mux findITerm S] $gated
      }
      odb::dbNet_destroy $result
      dict unset ::reve_touched reve_ready
      dict unset ::reve_cut reve_ready
      return [reve_result $cells]
    }
    default {
      error "no form $form"
    }
  }

  # The result feeds D's output cell, or drives the port in its place
  set output_cell [dict get $nets output_cell]
  switch -- $output {
    cell {
      reve_rewire [$output_cell findITerm A] $result
      reve_rewire $output_pin $result
    }
    port {
      reve_cut [$output_cell findITerm X]
      odb::dbNet_destroy $result
      dict unset ::reve_touched reve_ready
      dict unset ::reve_cut reve_ready
      reve_rewire $output_pin [dict get $nets port]
    }
    default {
      error "no output $output"
    }
  }
  return [reve_result $cells]
}

# ============================================================================
# Wire estimate
# ============================================================================

# Rectilinear spanning tree of a net's pins, in um
proc reve_tree_length {net} {
  set points [list]
  foreach iterm [$net getITerms] {
    lappend points [reve_pin_place $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return [reve_span $points]
}

# The net's own pin nearest the middle of its new pins, where a leg to them
# starts
proc reve_leg_anchor {net new_pins} {
  set x 0
  set y 0
  foreach iterm $new_pins {
    lassign [reve_pin_place $iterm] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $new_pins]}]
  set y [expr {$y / [llength $new_pins]}]
  set anchor ""
  foreach iterm [$net getITerms] {
    if {$iterm ni $new_pins && ($anchor eq "" || [reve_distance $iterm $x $y] < [reve_distance $anchor $x $y])} {
      set anchor $iterm
    }
  }
  if {$anchor eq ""} {
    error "net [$net getName] has no pin of its own to start a leg from"
  }
  return $anchor
}

# Length of that leg, in um
proc reve_leg_length {net new_pins} {
  set points [lmap iterm $new_pins {reve_pin_place $iterm}]
  return [reve_span [linsert $points 0 [reve_pin_place [reve_leg_anchor $net $new_pins]]]]
}

proc reve_span {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set joined [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0
  while {[llength $left]} {
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [lindex $left $index] x y
      foreach point $joined {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    incr length $best_distance
    lappend joined [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Layers of a wire
# ============================================================================

# Routing and cut layers that a net's wire uses
proc reve_wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    if {![$shape isVia]} {
      dict set layers [[$shape getTechLayer] getName] 1
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
      dict set layers [$layer getName] 1
    }
    foreach box [$via getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}
