# Bad input for check_floorplan: one standard cell of the placed top moved into the channel between u_bank0 and u_bank1
read_db $::env(DATABASE)
set block [ord::get_db_block]

set west [[$block findInst u_bank0] getBBox]
set east [[$block findInst u_bank1] getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {([$west xMax] + [$east xMin]) / 2 - [[$inst getMaster] getWidth] / 2}] [expr {([$west yMin] + [$west yMax]) / 2}]
        puts "moved [$inst getName] into the channel"
        break
    }
}
write_db $::env(OUTPUT)
