# CLOCK ARRIVAL
# The budgets count from the clock ports, so the hand-off writes the clock arrival that they
# count from ahead of this file, in ns: the slow figure for the late budgets, the fast one for the
# early ones. The tower and result streams and AXI4-Lite count from the registers outside, in the
# link and readout blocks on the clk root and in the register bus master on the fabric's root,
# which the specification plans at 4.6 ns on either root: neighbour_slow and neighbour_fast. The
# tester and the resets count from the mean arrival at the block's own registers, as in the
# sign-off constraints: clk_arrival_slow, clk_arrival_fast, axil_clk_arrival_slow and
# axil_clk_arrival_fast.

# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name axil_clk -period 14.99 [get_ports axil_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# DERATES
# The block was signed off with 5% on-chip variation. Its timing views are nominal, because
# write_timing_model leaves derates out, so the chip's own derates apply to them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The neighbours' figures lie midway between early and late, like the block's own insertion, so
# they take the same 5%: late where a neighbour launches, early where it captures.
set neighbour_launch_slow [expr {$neighbour_slow * 1.05}]
set neighbour_capture_slow [expr {$neighbour_slow * 0.95}]
set neighbour_launch_fast [expr {$neighbour_fast * 0.95}]
set neighbour_capture_fast [expr {$neighbour_fast * 1.05}]

# PORTS
set tower_inputs [get_ports {s_tower_tdata* s_tower_tvalid s_tower_tlast}]
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                                s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                                 s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set result_outputs [get_ports {m_result_tdata* m_result_tvalid m_result_tlast}]
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

# DRIVERS AND LOADS
# The clock ports have no driving cell: the chip's clock tree drives them. Timing views are
# written without drivers and loads, because write_timing_model would count them into the
# arcs that the chip's own drivers and loads then add to again.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {s_tower_tdata* s_tower_tvalid s_tower_tlast m_result_tready
    s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid
    s_axil_rready rst_n axil_rst_n test_mode scan_en scan_in*}]
  set_load 0.010 [all_outputs]
  set_load 0.020 [get_ports {s_tower_tready m_result_tdata* m_result_tvalid m_result_tlast}]
}

# TOWER STREAM
set_input_delay -clock clk -max [expr {$neighbour_launch_slow + 3.75}] $tower_inputs
set_input_delay -clock clk -min [expr {$neighbour_launch_fast + 0.0}] $tower_inputs
set_output_delay -clock clk -max [expr {3.75 - $neighbour_capture_slow}] [get_ports s_tower_tready]
set_output_delay -clock clk -min [expr {0.0 - $neighbour_capture_fast}] [get_ports s_tower_tready]

# RESULT STREAM
set_output_delay -clock clk -max [expr {3.4 - $neighbour_capture_slow}] $result_outputs
set_output_delay -clock clk -min [expr {0.0 - $neighbour_capture_fast}] $result_outputs
set_input_delay -clock clk -max [expr {$neighbour_launch_slow + 3.4}] [get_ports m_result_tready]
set_input_delay -clock clk -min [expr {$neighbour_launch_fast + 0.0}] [get_ports m_result_tready]

# AXI4-LITE
set_input_delay -clock axil_clk -max [expr {$neighbour_launch_slow + 6.0}] $register_inputs
set_input_delay -clock axil_clk -min [expr {$neighbour_launch_fast + 0.0}] $register_inputs
set_output_delay -clock axil_clk -max [expr {6.0 - $neighbour_capture_slow}] $register_outputs
set_output_delay -clock axil_clk -min [expr {0.0 - $neighbour_capture_fast}] $register_outputs

# SCAN PORTS
# Chains 0 to 8 shift on clk and chain 9 on axil_clk; the tester's budget is half a period.
set_input_delay -clock clk -max [expr {$clk_arrival_slow + 3.75}] $compute_scan_inputs
set_input_delay -clock clk -min [expr {$clk_arrival_fast + 0.0}] $compute_scan_inputs
set_output_delay -clock clk -max [expr {3.75 - $clk_arrival_slow}] $compute_scan_outputs
set_output_delay -clock clk -min [expr {0.0 - $clk_arrival_fast}] $compute_scan_outputs
set_input_delay -clock axil_clk -max [expr {$axil_clk_arrival_slow + 7.5}] [get_ports {scan_in[9]}]
set_input_delay -clock axil_clk -min [expr {$axil_clk_arrival_fast + 0.0}] [get_ports {scan_in[9]}]
set_output_delay -clock axil_clk -max [expr {7.5 - $axil_clk_arrival_slow}] [get_ports {scan_out[9]}]
set_output_delay -clock axil_clk -min [expr {0.0 - $axil_clk_arrival_fast}] [get_ports {scan_out[9]}]

# RESETS
set_input_delay -clock clk -max $clk_arrival_slow [get_ports rst_n]
set_input_delay -clock clk -min $clk_arrival_fast [get_ports rst_n]
set_input_delay -clock axil_clk -max $axil_clk_arrival_slow [get_ports axil_rst_n]
set_input_delay -clock axil_clk -min $axil_clk_arrival_fast [get_ports axil_rst_n]
# Both resets assert asynchronously and release through two-flop synchronizers in each domain,
# so they are bounded at one compute period from the pin and hold is not checked.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# Asynchronous reset inputs: no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# REGISTER CROSSING
# Register accesses cross by a request and acknowledge handshake with held address, data and
# response, each flag through a two-flop synchronizer. Held values settle within one compute
# period of the flag that qualifies them, so paths between the clocks are bounded at 7.5 ns
# without clock latency.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks axil_clk] -to [get_clocks clk]
# Same bound from the compute side back to the fabric side.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axil_clk]
# The clocks are asynchronous, so a hold check across the crossing has no meaning.
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk]
# Same for the compute to fabric direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axil_clk]
