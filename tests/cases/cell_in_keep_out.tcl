# Bad input for check_floorplan: one standard cell of the placed top moved into the monitor site
read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set site [$blockage getBBox]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {([$site xMin] + [$site xMax]) / 2}] [expr {([$site yMin] + [$site yMax]) / 2}]
        puts "moved [$inst getName] into the keep-out"
        break
    }
}
write_db $::env(OUTPUT)
