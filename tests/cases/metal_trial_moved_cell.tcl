# The spare buffer moved one site to the right, which a metal-only ECO never does
set status [$spare getPlacementStatus]
$spare setPlacementStatus PLACED
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + round($site_width * [$block_db getDefUnits])}] $y
$spare setPlacementStatus $status
