# ----------------------------------------------------------------------------
# galago_pea_shift.sdc : array top constraints, scan shift
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The tiles' views carry the tile's own derates in every arc, so the tile
# instances are not derated again.
set hardened_tiles [get_cells -filter "ref_name == galago_tile" *]
set_timing_derate -early 1.0 -cell_delay $hardened_tiles
set_timing_derate -late  1.0 -cell_delay $hardened_tiles

# Mode
# scan_en is left free, so that the shift cycle times it into the scan
# flops, the clock gates' test enables and the tiles.

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set ahb_out [get_ports {hrdata* hreadyout hresp irq}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 $ahb_out

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port gets 40% of the shift period in both domains.
source /opt/signoff/sdc.tcl
set clk_edge    [at_mean_arrival clk]
set hclk_edge   [at_mean_arrival hclk]
set port_budget 2000

# Activation lanes, weight port and drain
set compute_in  [get_ports {act_valid* act_data* wgt_valid wgt_data* drain_ready}]
set compute_out [get_ports {act_ready* wgt_ready drain_valid drain_data* drain_tile* drain_last}]
set_input_delay  {*}$clk_edge -max $port_budget $compute_in
set_input_delay  {*}$clk_edge -min 0            $compute_in
set_output_delay {*}$clk_edge -max $port_budget $compute_out
set_output_delay {*}$clk_edge -min 0            $compute_out

# AHB-Lite slave and interrupt
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay  {*}$hclk_edge -max $port_budget $ahb_in
set_input_delay  {*}$hclk_edge -min 0            $ahb_in
set_output_delay {*}$hclk_edge -max $port_budget $ahb_out
set_output_delay {*}$hclk_edge -min 0            $ahb_out

# Scan
# The last chain is the top's own hclk chain, and every other chain is on clk.
# scan_en reaches both domains, so it carries a delay on each clock. The
# tiles take it 3500 ps after the clock reference, which leaves the top's
# tree 1500 ps to the farthest tile pin.
set hclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in   [get_ports $clk_scan_in]
set clk_scan_out  [get_ports $clk_scan_out]
set hclk_scan_in  [get_ports "scan_in\[$hclk_chain\]"]
set hclk_scan_out [get_ports "scan_out\[$hclk_chain\]"]
set_input_delay  {*}$clk_edge  -max $port_budget [get_ports scan_en]
set_input_delay  {*}$clk_edge  -min 0            [get_ports scan_en]
set_input_delay  {*}$hclk_edge -max $port_budget [get_ports scan_en] -add_delay
set_input_delay  {*}$hclk_edge -min 0            [get_ports scan_en] -add_delay
set_input_delay  {*}$clk_edge  -max $port_budget $clk_scan_in
set_input_delay  {*}$clk_edge  -min 0            $clk_scan_in
set_output_delay {*}$clk_edge  -max $port_budget $clk_scan_out
set_output_delay {*}$clk_edge  -min 0            $clk_scan_out
set_input_delay  {*}$hclk_edge -max $port_budget $hclk_scan_in
set_input_delay  {*}$hclk_edge -min 0            $hclk_scan_in
set_output_delay {*}$hclk_edge -max $port_budget $hclk_scan_out
set_output_delay {*}$hclk_edge -min 0            $hclk_scan_out

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous to clk and enters only the reset synchronizer, so its
# path is bounded in length and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the reset's asynchronous entry into the synchronizer.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# The functional crossings keep the 800 ps bound of the functional mode, and
# no chain crosses between the clocks. The bound starts at the registers' clock
# pins, not at the clocks, because scan_en is the only port with paths between
# the clocks and its 2000 ps outside the block would exceed it. Each of its two
# delays is then also timed into the other clock's registers in one shift
# cycle, as if the tester's two shift clocks shared their edges. A block on
# both clocks lists both its clock pins under each clock, so each pin is kept
# under the clock that reaches it.
foreach clock {clk hclk} {
    set launch_pins($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
            lappend launch_pins($clock) $pin
        }
    }
}
set_max_delay 800 -ignore_clock_latency -from $launch_pins(clk)  -to [get_clocks hclk]
# Held data and synchronizer inputs from the fabric side, bounded as above.
set_max_delay 800 -ignore_clock_latency -from $launch_pins(hclk) -to [get_clocks clk]
# The asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# The asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
