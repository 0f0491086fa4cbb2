# Bad input for check_floorplan: the first cell behind scan_in[0] taken off its net in the final top
read_db $::env(DATABASE)
set block [ord::get_db_block]

set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        puts "disconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName]"
        $iterm disconnect
        break
    }
}
write_db $::env(OUTPUT)
