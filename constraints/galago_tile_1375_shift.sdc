# ----------------------------------------------------------------------------
# galago_tile_1375_shift.sdc : tile constraints, scan shift
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Compute clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Mode
# scan_en is left free, so that the shift cycle times it into the scan
# flops and the clock gates' test enables.

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port gets 40% of the shift period outside the tile, and scan_en
# more, as set below.
source /opt/signoff/sdc.tcl
set clk_edge    [at_mean_arrival clk]
set port_budget 2000

# Operands and credits
set operand_in  [get_ports {act_valid act_data* wgt_valid wgt_data* wgt_step_last}]
set operand_out [get_ports {act_credit wgt_credit}]
set_input_delay  {*}$clk_edge -max $port_budget $operand_in
set_input_delay  {*}$clk_edge -min 0            $operand_in
set_output_delay {*}$clk_edge -max $port_budget $operand_out
set_output_delay {*}$clk_edge -min 0            $operand_out

# Layer settings and reset
set control_in [get_ports {rst_n cfg_kernel3 cfg_chunk* cfg_first*}]
set_input_delay  {*}$clk_edge -max $port_budget $control_in
set_input_delay  {*}$clk_edge -min 0            $control_in

# Drain and latency observable
set drain_in  [get_ports drain_grant]
set drain_out [get_ports {drain_count* drain_valid drain_data* drain_last bank_update}]
set_input_delay  {*}$clk_edge -max $port_budget $drain_in
set_input_delay  {*}$clk_edge -min 0            $drain_in
set_output_delay {*}$clk_edge -max $port_budget $drain_out
set_output_delay {*}$clk_edge -min 0            $drain_out

# Scan chains
set scan_in_ports  [get_ports scan_in*]
set scan_out_ports [get_ports scan_out*]
set_input_delay  {*}$clk_edge -max $port_budget $scan_in_ports
set_input_delay  {*}$clk_edge -min 0            $scan_in_ports
set_output_delay {*}$clk_edge -max $port_budget $scan_out_ports
set_output_delay {*}$clk_edge -min 0            $scan_out_ports

# Scan enable
# scan_en reaches the tile through the top's buffer tree, so its budget is
# the top's 2000 ps outside the block plus 1500 ps for the top's tree to the
# farthest tile pin (tile 6, about 490 um from the west pin). The tile keeps
# 1500 ps of the shift cycle for its own tree.
set scan_enable_budget 3500
set_input_delay  {*}$clk_edge -max $scan_enable_budget [get_ports scan_en]
set_input_delay  {*}$clk_edge -min 0                   [get_ports scan_en]
