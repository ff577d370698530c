# core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 75 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakerams have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# functional mode: scan shift off, clock gates and reset synchronizers in normal use
set_case_analysis 0 [get_ports scan_en]
# functional mode: test mode off
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# pilot stream
set pilot_in [get_ports {pilot_valid pilot_last pilot_window[*] pilot_data[*]}]
set_input_delay {*}$core_outside -max 330 $pilot_in
set_input_delay {*}$core_outside -min 0 $pilot_in
set_output_delay {*}$core_outside -max 330 [get_ports pilot_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pilot_ready]

# symbol stream
set sym_in [get_ports {sym_valid sym_last sym_window[*] sym_data[*]}]
set_input_delay {*}$core_outside -max 330 $sym_in
set_input_delay {*}$core_outside -min 0 $sym_in
set_output_delay {*}$core_outside -max 330 [get_ports sym_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sym_ready]

# estimate stream
set est_out [get_ports {est_valid est_last est_window[*] est_data[*]}]
set_output_delay {*}$core_outside -max 470 $est_out
set_output_delay {*}$core_outside -min 0 $est_out
set_input_delay {*}$core_outside -max 470 [get_ports est_ready]
set_input_delay {*}$core_outside -min 0 [get_ports est_ready]

# ahb-lite
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 1100 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# scan chains: the tester leaves them still in this mode, so they get a short budget of their own
set_input_delay {*}$core_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# the resets are asserted asynchronously from outside and enter only through chest_sync stages, so their
# arrival is bounded by one core period instead of being timed against a clock
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# no hold check on the asynchronous resets: their release is resampled by the synchronizers
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# configuration and sram handshakes, fabric to core
# the request flops change only while the held registers are stable and reach the core only through the
# first stage of a chest_sync, so the path is bounded by one core period instead of the unrelated clock edges
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_cdc/cfg_req_q* u_cdc/ram_req_q*}] \
  -to [get_cells {u_cdc/u_cfg_req_sync/meta_q* u_cdc/u_ram_req_sync/meta_q*}]
# the request synchronizers resample any late change, so there is no hold relation between the clocks
set_false_path -hold -from [get_cells {u_cdc/cfg_req_q* u_cdc/ram_req_q*}] \
  -to [get_cells {u_cdc/u_cfg_req_sync/meta_q* u_cdc/u_ram_req_sync/meta_q*}]
# the held block and access registers are stable from before the request rises until the acknowledge has
# been seen, and the core takes them only after its synchronized request; one core period bounds the skew
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_cdc/cfg_hold_* u_cdc/ram_hold_*}] -to [get_clocks core_clk]
# the held registers do not change while the core samples them, so there is no hold relation
set_false_path -hold -from [get_cells {u_cdc/cfg_hold_* u_cdc/ram_hold_*}] -to [get_clocks core_clk]

# handshakes and status, core to fabric
# acknowledges and status levels reach the fabric only through the first stage of a chest_sync
set_max_delay 941 -ignore_clock_latency \
  -from [get_cells {u_cdc/cfg_ack_q* u_cdc/ram_ack_q* u_cdc/core_ready_q* u_cdc/sticky_q* u_cdc/cfg_valid_q* u_cdc/stale_q*}] \
  -to [get_cells {u_cdc/u_cfg_ack_sync/meta_q* u_cdc/u_ram_ack_sync/meta_q* u_cdc/u_status_sync/meta_q*}]
# the fabric synchronizers resample any late change, so there is no hold relation between the clocks
set_false_path -hold \
  -from [get_cells {u_cdc/cfg_ack_q* u_cdc/ram_ack_q* u_cdc/core_ready_q* u_cdc/sticky_q* u_cdc/cfg_valid_q* u_cdc/stale_q*}] \
  -to [get_cells {u_cdc/u_cfg_ack_sync/meta_q* u_cdc/u_ram_ack_sync/meta_q* u_cdc/u_status_sync/meta_q*}]
# the sram read word is held from the core's done until the fabric has taken it after the synchronized
# acknowledge, so one core period bounds the skew
set_max_delay 941 -ignore_clock_latency -from [get_cells u_cdc/bus_rdata_q*] -to [get_clocks fabric_clk]
# the read word is stable while the fabric samples it, so there is no hold relation
set_false_path -hold -from [get_cells u_cdc/bus_rdata_q*] -to [get_clocks fabric_clk]

# scan lockup latches
# the latches that the flow puts where a chain passes between the clocks carry shift data only, and the
# flop behind each has its scan input deselected here; one core period bounds them like the other crossings
set_max_delay 941 -ignore_clock_latency -from [get_cells scan_lockup_*]
# shift data has no hold relation across the functional clocks
set_false_path -hold -from [get_cells scan_lockup_*]
