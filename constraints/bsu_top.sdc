# bsu_top clocks, port budgets and exceptions, read by each mode after it sets both periods
# (constraints/bsu_period.tcl gives core_cycle, the functional core period)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# North fabric
set north_inputs [get_ports {n_valid[*] n_head[*] n_data[*]}]
set north_outputs [get_ports {n_credit[*] n_open_credit}]
set_input_delay {*}$core_outside -max 450 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 450 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# South gather
set south_outputs [get_ports {s_valid s_kind[*] s_last s_data[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports s_ready]
set_input_delay {*}$core_outside -min 0 [get_ports s_ready]
set_output_delay {*}$core_outside -max 500 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, south edge
set core_scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Chain 7 ends with the APB flops, behind a lockup latch, so its output is timed against apb_clk,
# the clock of its last flop.
set_output_delay {*}$apb_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Raw resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
# Both resets are asynchronous and reach only the reset synchronizers of their own domain, so
# each gets a bound of one core cycle (the functional period, in shift mode too) in place of a
# budget, and no hold check.
set_max_delay $core_cycle -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between core_clk and apb_clk
# The clocks are asynchronous and every crossing goes through the APB handshake and its
# synchronizers, so the data path to the first stage is bounded by one core cycle and has no hold check.
set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
