# Bad input for check_floorplan: one SRAM of the placed bank mirrored, so its pins turn away from the logic
read_db $::env(DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus LOCKED
        puts "mirrored [$inst getName]"
        break
    }
}
write_db $::env(OUTPUT)
