# Channel macro and pin placement

set x_centre [expr {($core_llx + $core_urx) / 2.0}]
set y_centre [expr {($core_lly + $core_ury) / 2.0}]

# Keep macros on rows and their M4 pins on tracks
# Multiples of 2.16 um are whole rows of 0.27 um and whole M4 pitches of
# 0.048 um, and x steps by the site width.
set grid_x $::env(MACRO_GRID_X)
set grid_y $::env(MACRO_GRID_Y)

# Line stores against the west and east edges, pins facing inward
lassign [master_size $::env(LINE_RAM_MASTER)] ram_width ram_height
lassign [macros_of $::env(LINE_RAM_MASTER)] west_ram east_ram
set ram_y [snap [expr {$y_centre - $ram_height / 2.0}] 0 $grid_y]
set east_x [snap [expr {$core_urx - $ram_width}] $core_llx $grid_x]
place_macro -macro_name $west_ram -location [list $core_llx $ram_y] -orientation MY -exact
place_macro -macro_name $east_ram -location [list $east_x $ram_y] -orientation R0 -exact

# Crossing FIFOs and tag store under the north edge
# The input FIFO is the one written on core_clk; it goes west, under the
# request pins, with the output FIFO east under the response pins.
lassign [master_size $::env(FIFO_MASTER)] fifo_width fifo_height
lassign [master_size $::env(TAG_MASTER)] tag_width tag_height
set input_fifo ""
set output_fifo ""
foreach name [macros_of $::env(FIFO_MASTER)] {
  set write_clock [[[[ord::get_db_block] findInst $name] findITerm wclk] getNet]
  if {[$write_clock getName] eq "core_clk"} {
    set input_fifo $name
  } else {
    set output_fifo $name
  }
}
if {$input_fifo eq "" || $output_fifo eq ""} {
  error "cannot tell the input FIFO from the output FIFO"
}
set gap $::env(NORTH_MACRO_GAP)
set tag_x [snap [expr {$x_centre - $tag_width / 2.0}] $core_llx $grid_x]
set input_fifo_x [snap [expr {$tag_x - $gap - $fifo_width}] $core_llx $grid_x]
set output_fifo_x [snap [expr {$tag_x + $tag_width + $gap}] $core_llx $grid_x]
set tag_y [snap [expr {$core_ury - $tag_height}] 0 $grid_y]
set fifo_y [snap [expr {$core_ury - $fifo_height}] 0 $grid_y]
place_macro -macro_name [lindex [macros_of $::env(TAG_MASTER)] 0] \
  -location [list $tag_x $tag_y] -orientation R0 -exact
place_macro -macro_name $input_fifo -location [list $input_fifo_x $fifo_y] -orientation MY -exact
place_macro -macro_name $output_fifo -location [list $output_fifo_x $fifo_y] -orientation R0 -exact

# Memory port on the south edge, in port order and centred
# The clock pins go to the middle of the row, with the data ports split in
# port order either side, so that the clock switch and the root of the ch_clk
# tree sit at the south centre. At the east end of the row the trunk had to
# cross the whole partition.
set pitch $::env(PIN_PITCH)
set clock_ports [ordered_ports $::env(SOUTH_CENTRE_PINS)]
set data_ports {}
foreach port [ordered_ports $::env(SOUTH_PINS)] {
  if {$port ni $clock_ports} {
    lappend data_ports $port
  }
}
# Split at the port boundary nearest the middle, so that no bus straddles the clocks
set half 0
set middle [expr {[llength $data_ports] / 2.0}]
set index 0
set previous ""
foreach port $data_ports {
  set base [regsub {\[\d+\]$} $port {}]
  if {$base ne $previous && abs($index - $middle) < abs($half - $middle)} {
    set half $index
  }
  set previous $base
  incr index
}
set south_row [concat [lrange $data_ports 0 [expr {$half - 1}]] $clock_ports [lrange $data_ports $half end]]
place_pin_row $south_row south $x_centre $pitch

# Core side on the north edge, each lane over its FIFO
set request_ports [ordered_ports {req_*}]
set response_ports [ordered_ports {rsp_*}]
set other_ports {}
foreach port [ordered_ports $::env(NORTH_PINS)] {
  if {$port ni $request_ports && $port ni $response_ports} {
    lappend other_ports $port
  }
}
place_pin_row $request_ports north [expr {$input_fifo_x + $fifo_width / 2.0}] $pitch
place_pin_row $other_ports north $x_centre $pitch
place_pin_row $response_ports north [expr {$output_fifo_x + $fifo_width / 2.0}] $pitch
