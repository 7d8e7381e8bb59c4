# ============================================================================
# layout_image.tcl : picture of a placed or routed layout
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/pbex"}]
set def   [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/3_2_place.def"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build/placed.png"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def

# Supply straps and pin markers hide the cells at this scale
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  -display_option {{Misc/Scale bar} true} \
  $image
puts "image: $image"
