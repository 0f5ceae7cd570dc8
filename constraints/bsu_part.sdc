# bsu_part clocks, port budgets and exceptions, read by each mode after it sets core_period
# (constraints/bsu_period.tcl gives core_cycle, the functional core period, and the level's name)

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

# Port budgets
# Every figure comes from the budget table, which the top's port budget check reads too, so the
# two levels work to the same contract. The shift mode sets budget_mode, and every other mode
# takes the functional rows.
if {![info exists budget_mode]} {
  set budget_mode func
}
# The table is keyed by level: a level with a table named after it (constraints/LEVEL.budgets.tsv,
# the 1.1 GHz grade's) reads that one, and the 1.0 GHz levels read bsu_part's.
set budget_file constraints/$bsu_level.budgets.tsv
if {![file exists $budget_file]} {
  set budget_file constraints/bsu_part.budgets.tsv
}
# Output hold margin, in ps, by level. The constraints count from the register nearest the mean clock
# arrival at every corner, while each output's clock-to-pin guarantee counts from the mean itself. The
# 8-lane build's clock gates split its tree into an early group of free-running registers and a later one
# behind the gates, and the register nearest the mean lies about 21 ps before the mean at FF, so every
# output group there is held 25 ps beyond its guarantee and the repair keeps the guarantee from the mean.
set output_hold_margin 0
if {$bsu_level eq "bsu_part"} {
  set output_hold_margin 25
}
set budget_table [open $budget_file]
foreach line [split [read $budget_table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] group direction mode top_max min_delay judged ports
  if {$group eq "group" || $mode ni [list all $budget_mode]} continue
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $top_max [get_ports $ports]
    set_input_delay {*}$outside -min $min_delay [get_ports $ports]
  } else {
    # The partition guarantees the least clock-to-pin delay, so the minimum output delay is negative.
    set_output_delay {*}$outside -max $top_max [get_ports $ports]
    set_output_delay {*}$outside -min [expr {-($min_delay + $output_hold_margin)}] [get_ports $ports]
  }
}
close $budget_table

# Raw reset
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# core_rst_n is asynchronous and only reaches the reset synchronizer, so it gets a bound of one
# core cycle (the functional period, in shift mode too) in place of a budget, and no hold check.
set_max_delay $core_cycle -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
