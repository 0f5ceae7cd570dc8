# bsu_part clocks, port budgets and exceptions, read by each mode after it sets core_period

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they carry a 10% derate at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive and load at the boundary
# The timing views for the top are written without drivers, because the model would add the
# clock port's driver to every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# Lane, descriptor and merger credit inputs
# A spine station register of the top drives these pins from beside the partition. The top keeps
# 450 ps of the cycle for its clock-to-output, the short wire and the skew between the levels.
set lane_inputs [get_ports {l_valid l_head[*] l_data[*] q_valid q_slot[*] q_desc[*] r_credit}]
set_input_delay {*}$outside -max 450 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# Configuration inputs
# The core copy of the configuration at mid-height of the spine drives these with no station,
# and the same 450 ps also covers the longer wire to a partition corner.
set config_inputs [get_ports {cfg_narrow_step[*] cfg_hash_seed[*] cfg_partition[*]}]
set_input_delay {*}$outside -max 450 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# Record, lane credit and slot free outputs
set record_outputs [get_ports {r_valid r_kind[*] r_last r_data[*] l_credit q_free q_free_slot[*]}]
set_output_delay {*}$outside -max 450 $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# Scan ports
# They take the edge's functional budget in every mode, which is tighter than the 4 ns of shift.
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Raw reset
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# core_rst_n is asynchronous and only reaches the reset synchronizer, so it gets a bound of one
# core cycle in place of a budget, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
