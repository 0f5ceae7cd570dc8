# Partition pins, all on the spine-facing (east) edge

set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]

proc east_band {height low high} {
  format "right:%.2f-%.2f" [expr {$low * $height}] [expr {$high * $height}]
}

# Lane toward the north end
set_io_pin_constraint -region [east_band $height 0.56 0.98] \
  -pin_names [get_ports {l_valid l_head[*] l_data[*] l_credit}]

# Descriptor, configuration, clock, reset and scan in the middle
set_io_pin_constraint -region [east_band $height 0.31 0.55] \
  -pin_names [get_ports {q_valid q_slot[*] q_desc[*] q_free q_free_slot[*] cfg_* core_clk core_rst_n scan_*}]

# Results toward the south end
set_io_pin_constraint -region [east_band $height 0.02 0.30] \
  -pin_names [get_ports {r_valid r_kind[*] r_last r_data[*] r_credit}]
