# The ECO's first spare cell moved one site to the right, which a metal-only ECO never does
set moved [lindex $used 0]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + round($site_width * [$block_db getDefUnits])}] $y
$moved setPlacementStatus $status
