# Settings of the compact derivative: the grade's, in a smaller outline

source flow/flm/setup.tcl

# Outline
# A core of 6,376 sites by 791 rows gives a die of 348.62 x 217.89 um
# (75,961 um2) at 1.6:1. The same netlist fills 69.8% of this core, and
# 70% is the derivative's own starting utilization.
set core_sites 6376
set core_rows 791
set utilization 0.70
set pin_table flow/flm_compact/pins.txt

# Band and channels
# The regfiles drop 3.24 um so that the band fits under the fakerams at
# 41.5 um, and the channels between fakeram columns narrow to 17.5 um,
# where release 1.5's channel logic stays under 70% density.
set south_band_height 41.5
set regfile_base 10.8
set ram_channel 17.5

# Macro clock gates
# On this layout one pad adds 16.5 ps on M5 wire estimates (23 pads in 8
# groups, 15.9 to 16.8 ps each). Padded to 15 ps ahead of the latest
# register, the routed groups came 13.9 ps early to 13.0 ps late against
# their estimates, and the latest, a read port, set the core tree's
# insertion and skew. The lead therefore covers the latest error and half a
# pad, so that no group lands after the latest register.
set pad_step 16.5
set pad_lead 21.5
