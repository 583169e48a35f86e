# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Shift mode: scan enable held high.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views leave drivers and loads out, because write_timing_model would count them into
# every arc. The views take the drivers' slews at the data inputs instead.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.010 [all_outputs]
}

# Shift mode keeps the functional port budgets, which the 40 ns period covers with room.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SOUTH EDGE
# Every south input comes from a top register up to 2.5 mm away: 0.46 ns clock to output, about
# 1.6 ns of buffered wire and 0.5 ns of skew. We give the top 4.5 ns, which leaves the tile
# 2.8 ns to its input registers at the pins. Results go to top registers as far away, alike.
set south_inputs [get_ports {rst_n edge_west edge_east seed_* enable slot_* kernel* scan_in*}]
set_input_delay {*}$outside -max 4.5 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set south_outputs [get_ports {result_* scan_out*}]
set_output_delay {*}$outside -max 4.5 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# EXCHANGE, WEST AND EAST EDGES
# The partner register sits in the neighbour tile across a 25 um channel, so each tile takes
# half of the period.
set exchange_inputs [get_ports {west_in_* east_in_*}]
set_input_delay {*}$outside -max 3.75 $exchange_inputs
set_input_delay {*}$outside -min 0.0 $exchange_inputs
set exchange_outputs [get_ports {west_out_* east_out_*}]
set_output_delay {*}$outside -max 3.75 $exchange_outputs
set_output_delay {*}$outside -min 0.0 $exchange_outputs
