# Scan flops: each DFFHQN becomes the SDFH of the same drive and Vt, under the same name.
# Until the chains are stitched, each scan input takes its own flop's output.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan swap: $swapped flops"
