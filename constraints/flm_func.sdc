# flm functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 625 [get_ports core_clk]
set_clock_uncertainty -setup 18.75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk0 to rx_clk3
foreach module {0 1 2 3} {
  create_clock -name rx_clk$module -period 1000 [get_ports rx_clk$module]
  set_clock_uncertainty -setup 30 [get_clocks rx_clk$module]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk$module]
}

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test controls
# Functional mode holds the test controls low, so each clock mux passes its
# own domain's clock and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode, which selects every flop's data input.
set_case_analysis 0 [get_ports scan_en]

source constraints/flm_common.sdc
source /opt/signoff/sdc.tcl

# PHY interface
foreach module {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$module]
  set inputs [get_ports "phy${module}_*"]
  set_input_delay {*}$outside -max 350 $inputs
  set_input_delay {*}$outside -min 0 $inputs
}

# Event port
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 340 [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set_output_delay {*}$outside -max 340 [get_ports {evt_data* evt_valid}]
set_output_delay {*}$outside -min 0 [get_ports {evt_data* evt_valid}]

# Scan ports
# Scan ports are idle in functional mode. They keep the shift mode's budget
# against core_clk so that no port is left untimed.
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Register port
set outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 4500 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 4500 [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$outside -min 0 [get_ports {reg_rdata* reg_ack}]

# Asynchronous resets
# Reset pins assert without a clock and are released through synchronizers.
# Their bound keeps the route to the synchronizers short.
foreach reset [get_ports {core_rst_n cfg_rst_n rx_rst_n*}] {
  set_max_delay 500 -ignore_clock_latency -from $reset
  set_false_path -hold -from $reset
}

# Gray pointers
# Each write pointer goes from the front end's Gray register to the elastic
# buffer's first core-side stage, and each read pointer from the buffer's
# core-side Gray register to its first rx-side stage. The 550 ps bound is
# the specification's source-to-first-flop limit.
foreach module {0 1 2 3} {
  set write_source [get_cells "u_front_end${module}*wr_gray*"]
  set write_first [get_cells "u_buffer${module}*u_wptr_sync*stage1_q*"]
  set_max_delay 550 -ignore_clock_latency -from $write_source -to $write_first
  set_false_path -hold -from $write_source -to $write_first

  set read_source [get_cells "u_buffer${module}*rd_gray*"]
  set read_first [get_cells "u_buffer${module}*u_rptr_sync*stage1_q*"]
  set_max_delay 550 -ignore_clock_latency -from $read_source -to $read_first
  set_false_path -hold -from $read_source -to $read_first
}

# Front end status
# The marker toggle and overwrite level reach core synchronizers, and the
# marker address is held until the toggle has passed them. One core period
# has the held address settled before the synchronized toggle is used.
foreach module {0 1 2 3} {
  set status [get_cells "u_front_end${module}*mark_* u_front_end${module}*overwrite*"]
  set_max_delay 625 -ignore_clock_latency -from $status -to [get_clocks core_clk]
  set_false_path -hold -from $status -to [get_clocks core_clk]
}

# Register bridge
# Only the bridge's request level and held address and data go from cfg_clk
# to core_clk, and only its acknowledge level and held read data come back.
# Each is bounded by one period of the receiving clock, which the two-flop
# synchronizer on the level leaves for the held bits to settle.
set_max_delay 625 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
