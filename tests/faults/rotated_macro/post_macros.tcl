# turns the first hop bank on its side, which the floorplan must refuse
set inst [lindex [find_insts_of fakeram7_2048x39] 0]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
