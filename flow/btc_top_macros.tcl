# Top macro and pin placement

set grid_x $::env(MACRO_GRID_X)
set grid_y $::env(MACRO_GRID_Y)
set gap $::env(CHANNEL_GAP)
set spine $::env(SPINE_WIDTH)

# Partitions on the south strip in channel order
# Channels 0 and 1, and 2 and 3, are parted by a plain channel, and the spine
# lies between channels 1 and 2. The rows of the south strip, under the
# partitions, hold the buffers of the memory ports.
set partition_master [lindex $::env(PARTITION_MASTERS) 0]
lassign [master_size $partition_master] partition_width partition_height
set partitions [macros_of $partition_master]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set x $core_llx
set partition_lly [expr {$core_lly + $::env(SOUTH_ROWS) * $row_height}]
foreach name $partitions step [list $gap $spine $gap 0] {
  place_macro -macro_name $name -location [list $x $partition_lly] -orientation R0 -exact
  set x [expr {$x + $partition_width + $step}]
}

# Cut the bottom row under each partition
# The memory pins on M5 along the south edge hold the M5 straps off the
# bottom VSS rail there, so that rail is fed only from the channels between
# the partitions. Port buffers in that row dropped VSS by up to 4.7%, so the
# row is left out where the pins lie.
set block [ord::get_db_block]
set cuts {}
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  lappend cuts [list [$box xMin] [$box xMax]]
}
set cuts [lsort -integer -index 0 $cuts]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] != round($core_lly * $dbu)} {
    continue
  }
  set row_name [$row getName]
  set row_site [$row getSite]
  set row_orient [$row getOrient]
  set step [$row getSpacing]
  set row_y [$row_box yMin]
  set segments {}
  set x [$row_box xMin]
  foreach cut $cuts {
    lappend segments $x [lindex $cut 0]
    set x [lindex $cut 1]
  }
  lappend segments $x [$row_box xMax]
  odb::dbRow_destroy $row
  set index 0
  foreach {start end} $segments {
    set sites [expr {($end - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${row_name}_$index $row_site $start $row_y $row_orient HORIZONTAL $sites $step
      incr index
    }
  }
}

set spine_llx [expr {$core_llx + 2 * $partition_width + $gap}]
set spine_urx [expr {$spine_llx + $spine}]
set spine_centre [expr {($spine_llx + $spine_urx) / 2.0}]

# Queue SRAMs in the spine, two rows of three, pins towards its middle
# The west column faces east (mirrored) and the others face west, so every
# pin edge looks at the router logic between the columns. SPINE_SRAMS lists
# the top row and then the bottom row, each from west to east.
lassign [master_size $::env(SRAM_MASTERS)] sram_width sram_height
set srams {}
foreach owner $::env(SPINE_SRAMS) {
  set found [lsearch -all -inline -glob [macros_of $::env(SRAM_MASTERS)] "$owner.*"]
  if {[llength $found] != 1} {
    error "SPINE_SRAMS: $owner names [llength $found] SRAMs"
  }
  lappend srams [lindex $found 0]
}
if {[lsort $srams] ne [macros_of $::env(SRAM_MASTERS)]} {
  error "SPINE_SRAMS does not name every SRAM of the top once"
}
set column_step [expr {($spine - 2 * $::env(MACRO_HALO) - $sram_width) / 2.0}]
set top_row_y [snap [expr {$partition_lly + $partition_height - $sram_height}] 0 $grid_y]
set bottom_row_y [snap [expr {$top_row_y - $::env(SPINE_ROW_GAP) - $sram_height}] 0 $grid_y]
set index 0
foreach row_y [list $top_row_y $bottom_row_y] {
  for {set column 0} {$column < 3} {incr column} {
    set name [lindex $srams $index]
    set sram_x [snap [expr {$spine_llx + $::env(MACRO_HALO) + $column * $column_step}] $core_llx $grid_x]
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $sram_x $row_y] -orientation $orientation -exact
    incr index
  }
}

# Memory pins under each partition, at the x of the partition's own pin
# Ports are paired with partition pins by name (memK_cmd_valid with mem_cmd_valid
# of u_channelK), because synthesis may put a buffer between the two.
set block [ord::get_db_block]
set layer $::env(IO_LAYER_V)
foreach name $partitions {
  if {![regexp {(\d+)$} $name -> channel]} {
    error "partition $name has no channel number"
  }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match mem_* $pin] || [$iterm isSpecial]} {
      continue
    }
    set port [regsub {^mem_} $pin "mem${channel}_"]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "partition pin $name/$pin has no port $port"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $layer -location [list $pin_x 0] -force_to_die_boundary
  }
}

# Lanes and core_clk on the north edge over the spine
place_pin_row [ordered_ports $::env(NORTH_PINS)] north $spine_centre $::env(PIN_PITCH)

# Register port, resets and scan on the west edge of the band, on M4 and M6
set band_lly [expr {$partition_lly + $partition_height}]
set west_ports [ordered_ports $::env(WEST_PINS)]
set layers $::env(IO_LAYER_H)
set pitch [expr {$::env(PIN_PITCH) / [llength $layers]}]
set pin_y [expr {($band_lly + $core_ury) / 2.0 - ([llength $west_ports] - 1) * $pitch / 2.0}]
set index 0
foreach port $west_ports {
  set pin_layer [lindex $layers [expr {$index % [llength $layers]}]]
  place_pin -pin_name $port -layer $pin_layer -location [list 0 $pin_y] -force_to_die_boundary
  set pin_y [expr {$pin_y + $pitch}]
  incr index
}
