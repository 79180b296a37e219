# Barite-ME functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Test pins
# Hold test_mode at 0 because this mode is functional operation, where every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0 because scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {pix_valid pix_data[*] pix_last}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports res_ready]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ring_in_valid ring_in_data[*] ring_in_node[*]}]
set_load 4 [get_ports pix_ready]
set_load 15 [get_ports {res_valid res_data[*] res_last}]
set_load 10 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 10 [get_ports scan_out[*]]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_32x46 */fakeregfile_64x64}]

# Pixel stream
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 355 [get_ports {pix_valid pix_data[*] pix_last}]
set_input_delay {*}$outside -min 0 [get_ports {pix_valid pix_data[*] pix_last}]
set_output_delay {*}$outside -max 355 [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]

# Result stream
set_input_delay {*}$outside -max 445 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 445 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*] res_last}]

# Scan ports
# Chain 0 holds the ring_clk flops and the other chains the clk flops, so each scan port is timed on the
# clock of its own chain.
set scan_main_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_main_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 355 $scan_main_in
set_input_delay {*}$outside -min 0 $scan_main_in
set_output_delay {*}$outside -max 355 $scan_main_out
set_output_delay {*}$outside -min 0 $scan_main_out

# Register ring
# ring_in_node is a strap that the chip ties to the core number. It is timed as an ordinary ring input,
# which a constant meets with the whole budget to spare, so no exception is needed.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_valid ring_in_data[*] ring_in_node[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_in_node[*]}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 355 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max 355 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[0]}]

# Resets
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n is asserted asynchronously into its reset synchronizer and into the gating of pix_ready and res_valid.
# Bound it to one clk period, which leaves the port paths their own budget, and drop hold, which has no meaning for it.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk (see above).
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches its synchronizer and ring_out_valid. The bound covers the 4.5 ns ring output budget
# plus 500 ps inside the block.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to ring_clk (see above).
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The register crossing passes request and acknowledge levels through two-flop synchronizers and samples held buses
# only after the synchronized level. Bound every path between the clocks to one clk period, so held data settles
# before it is sampled, and take no hold check between unrelated clocks.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Held request data into clk has no hold relation (see above).
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Held read data and the acknowledge into ring_clk, bounded alike.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Held read data into ring_clk has no hold relation (see above).
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
