# Settings of the compact derivative: the grade's, in a smaller outline

source flow/flm/setup.tcl

# Outline
# A core of 6,376 sites by 791 rows gives a die of 348.62 x 217.89 um
# (75,961 um2) at 1.6:1. The same netlist fills about 72% of this core,
# which is the derivative's own starting utilization.
set core_sites 6376
set core_rows 791
set utilization 0.72
set pin_table flow/flm_compact/pins.txt

# Band and channels
# The regfiles drop 3.24 um so that the band fits under the fakerams at
# 41.5 um, and the channels between fakeram columns narrow to 17.5 um,
# where release 1.5's channel logic stays under 70% density.
set south_band_height 41.5
set regfile_base 10.8
set ram_channel 17.5
