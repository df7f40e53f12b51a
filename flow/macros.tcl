# The twelve SRAMs form one block against the east core edge, centred in
# height. Each way is a column of its tag macro with the low and high data
# macros above it, all pins on one edge. Ways 0 and 1 face each other across a
# channel, as do ways 2 and 3, so that each channel holds the tag compare and
# way select of its two ways. Ways 1 and 2 stand back to back.
#
#   | way 0 MY | channel | way 1 R0 | way 2 MY | channel | way 3 R0 | core edge
#
# Only R0 and MY are used: a flip in y would take the M4 pins off their tracks.

set macro_halo 2.16
set channel_width 21.6

# The data macros of a way stand 15.12 um apart. Abutted, the upper macro's
# lowest pin (rd_out[0], 0.048 um above its edge) lies closer to the lower
# macro's M4 obstruction than the 0.072 um that M4 wants beside a wide shape. A
# gap under 14 um would hold no tapped rows, so the gap is the next 2.16 um
# step above 14 um and holds rows across the whole array.
set data_gap 15.12

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# FIND BY MASTER
# Instance names sort by way and then by half, so data macros pair up in order.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set data_macros [instances_of fakeram_256x64]
set tag_macros [instances_of fakeram7_64x28]
if {[llength $data_macros] != 8 || [llength $tag_macros] != 4} {
  error "expected 8 fakeram_256x64 and 4 fakeram7_64x28, found [llength $data_macros] and [llength $tag_macros]"
}

set data_master [[[$block findInst [lindex $data_macros 0]] getMaster] getName]
set tag_master [[[$block findInst [lindex $tag_macros 0]] getMaster] getName]
set data_width [ord::dbu_to_microns [[[$block findInst [lindex $data_macros 0]] getMaster] getWidth]]
set data_height [ord::dbu_to_microns [[[$block findInst [lindex $data_macros 0]] getMaster] getHeight]]
set tag_width [ord::dbu_to_microns [[[$block findInst [lindex $tag_macros 0]] getMaster] getWidth]]
set tag_height [ord::dbu_to_microns [[[$block findInst [lindex $tag_macros 0]] getMaster] getHeight]]

# COLUMNS
set column_height [expr {$tag_height + 2 * $data_height + $data_gap}]
set column_bottom [expr {$core_bottom + 2.16 * floor(($core_top - $core_bottom - $column_height) / 2 / 2.16)}]
set column_top [expr {$column_bottom + $column_height}]
if {$column_bottom - $core_bottom < 14 + $macro_halo || $core_top - $column_top < 14 + $macro_halo} {
  error [format "the core is too low for the macro columns: %.2f um below and %.2f um above them" \
    [expr {$column_bottom - $core_bottom}] [expr {$core_top - $column_top}]]
}

set way3_left [expr {$core_right - $data_width}]
set way2_left [expr {$way3_left - $channel_width - $data_width}]
set way1_left [expr {$way2_left - $data_width}]
set way0_left [expr {$way1_left - $channel_width - $data_width}]
set column_left [list $way0_left $way1_left $way2_left $way3_left]
set column_orientation {MY R0 MY R0}

foreach way {0 1 2 3} {
  set left [lindex $column_left $way]
  set orientation [lindex $column_orientation $way]

  # The narrower tag macro lines up with the column's back edge, so that no
  # sliver too narrow for tapped rows opens behind it.
  set tag_left $left
  if {$orientation eq "R0"} {
    set tag_left [expr {$left + $data_width - $tag_width}]
  }
  place_macro -macro_name [lindex $tag_macros $way] -location [list $tag_left $column_bottom] \
    -orientation $orientation -exact

  set y [expr {$column_bottom + $tag_height}]
  foreach half {0 1} {
    place_macro -macro_name [lindex $data_macros [expr {2 * $way + $half}]] -location [list $left $y] \
      -orientation $orientation -exact
    set y [expr {$y + $data_height + $data_gap}]
  }
}

foreach name [concat $data_macros $tag_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros
