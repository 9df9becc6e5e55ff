# flm scan shift mode (ps, fF)

# Shift clock
# One 200 MHz clock enters on core_clk, and the test-mode clock muxes carry
# it into every rx domain and the cfg domain.
create_clock -name shift_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# Test controls
# Shift mode holds test_mode high, which selects the shift clock in every
# clock mux and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high throughout shift, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset pin deasserted for the whole of shift, so
# the resets are held at 1 here. Their removal checks belong to the
# functional mode, which times the reset paths.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]

source constraints/flm_common.sdc
source /opt/signoff/sdc.tcl

# Ports
# The tester drives and samples every pin on the shift clock, the idle
# functional clock pins included. Our budget leaves 40% of the shift
# period outside the block on each side.
set outside [at_mean_arrival shift_clk]
set inputs [get_ports {phy* rx_clk* cfg_clk rx_rst_n* evt_ready reg_req reg_write reg_addr* reg_wdata* core_rst_n cfg_rst_n scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Gray pointers
# Hold is not checked from each Gray source into its first stage. The first
# stages are plain flops outside the chains and feed only their second
# stages, scan flops that load their scan input while scan_en is high, so a
# value that a first stage captures in shift is never used. The scan shift
# check drives every first stage at random in each shift cycle to show it.
foreach module {0 1 2 3} {
  set write_source [get_cells "u_front_end${module}*wr_gray*"]
  set write_first [get_cells "u_buffer${module}*u_wptr_sync*stage1_q*"]
  set_false_path -hold -from $write_source -to $write_first

  set read_source [get_cells "u_buffer${module}*rd_gray*"]
  set read_first [get_cells "u_buffer${module}*u_rptr_sync*stage1_q*"]
  set_false_path -hold -from $read_source -to $read_first
}
