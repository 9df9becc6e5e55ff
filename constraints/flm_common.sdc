# Derates, drivers and loads shared by both modes (ps, fF)

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Clock inputs
# The chip's clock buffers sit next to the block, so a strong buffer stands in for them.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk rx_clk*}]
set_load 2.0 [get_ports {core_clk cfg_clk rx_clk*}]

# Every clock tree pin keeps its edge within 15% of the core period (94 ps of
# 625 ps) and inside the macros' characterized range.
set_max_transition -clock_path 94 [all_clocks]

# PHY interface
# Each PHY drives its pins from a register a few microns below the south edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {phy* rx_rst_n*}]
set_load 1.0 [get_ports {phy* rx_rst_n*}]

# Event, register, reset and test ports
# These come from the chip's own logic along the north edge, through a short
# route that a medium buffer drives and that loads an output with about
# four gate inputs and 20 um of wire.
set north_inputs [get_ports {evt_ready reg_req reg_write reg_addr* reg_wdata* core_rst_n cfg_rst_n test_mode scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $north_inputs
set_load 1.0 $north_inputs
set_load 4.0 [all_outputs]
