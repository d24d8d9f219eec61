source [file join [file dirname [info script]] outline.tcl]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc edge_span {edge from to} {
  format "%s:%.3f-%.3f" $edge $from $to
}

# west: descriptor and freed-handle links, beside the west ports in the
# west end of the slice row and the band over the banks
set west_y0 [expr {$strip_top - 8 * $row_height}]
set_io_pin_constraint -pin_names [port_names {desc_* free*}] -region [edge_span left $west_y0 $core_y1]

# east: copy and transmit-done links
set_io_pin_constraint -pin_names [port_names {copy* txd*}] -region right:*

# north: each slice's scan chains over that slice
for {set k 0} {$k < 4} {incr k} {
  set chains {}
  for {set bit [expr {4 * $k}]} {$bit < 4 * $k + 4} {incr bit} {
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names [port_names $chains] \
    -region [edge_span top $slice_x($k) [expr {$slice_x($k) + $slice_width}]]
}

# north: the ring enters over u_slice0 and leaves over the top's ring node
set_io_pin_constraint -pin_names [port_names {ring_in*}] \
  -region [edge_span top $slice_x(0) [expr {$slice_x(0) + $slice_width / 2}]]
set_io_pin_constraint -pin_names [port_names {ring_out*}] \
  -region [edge_span top [expr {$slice_x(3) + $slice_width / 2}] $core_x1]

# north: clocks, resets, test controls and the top's own chains over channel 1 to 2
set middle_x0 [expr {$slice_x(1) + $slice_width - 10.0}]
set middle_x1 [expr {$slice_x(2) + 10.0}]
set top_chains {}
for {set bit 16} {$bit < 20} {incr bit} {
  lappend top_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names [port_names [concat {clk ring_clk rst_n ring_rst_n scan_en test_mode} $top_chains]] \
  -region [edge_span top $middle_x0 $middle_x1]
