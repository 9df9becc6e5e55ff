# Bad input for the closure report: a PHY port pattern that no input port
# matches, so the hold cells cannot be classed by cause.
set phy_ports phyx*
