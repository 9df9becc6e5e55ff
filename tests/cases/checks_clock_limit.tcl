# Bad input for the clock slew part of the clock tree check: the limit is
# read from the mode's constraints alone, which set none.
set sdc_files [list constraints/flm_$mode.sdc]
