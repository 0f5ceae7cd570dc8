# Top pins over the spine: fabric, APB and scan inputs on the north edge, gather and the rest of scan on the south edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set part_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set part_width [[$inst getMaster] getWidth]
  }
}
if {$part_width == 0} {
  error "pins.tcl: no partition found to set the spine by"
}
set spine_left [ord::dbu_to_microns [expr {[$core xMin] + $part_width}]]
set spine_right [ord::dbu_to_microns [expr {[$core xMax] - $part_width}]]

proc span {edge left right} {
  format "%s:%.2f-%.2f" $edge $left $right
}

# Scan inputs, at the west end of the north edge
# The chains enter u_part0, the north-west partition, first, and from the south edge the wire to
# its pins took 161 ps of the 128 ps that the partition's budget leaves the top.
set_io_pin_constraint -region [span top [expr {$spine_left + 1.0}] [expr {$spine_left + 4.0}]] \
  -pin_names [get_ports {scan_in[*]}]

# North fabric, with the core clock and reset
set_io_pin_constraint -region [span top [expr {$spine_left + 5.0}] [expr {$spine_right - 11.0}]] \
  -pin_names [get_ports {n_valid[*] n_head[*] n_data[*] n_credit[*] n_open_credit core_clk core_rst_n}]

# APB, east of the fabric pins
set_io_pin_constraint -region [span top [expr {$spine_right - 10.0}] [expr {$spine_right - 1.0}]] \
  -pin_names [get_ports {apb_*}]

# South gather
set_io_pin_constraint -region [span bottom [expr {$spine_left + 1.0}] [expr {$spine_right - 11.0}]] \
  -pin_names [get_ports {s_valid s_ready s_kind[*] s_last s_data[*]}]

# Scan enable and outputs, east of the gather pins
set_io_pin_constraint -region [span bottom [expr {$spine_right - 10.0}] [expr {$spine_right - 1.0}]] \
  -pin_names [get_ports {scan_en scan_out[*]}]
