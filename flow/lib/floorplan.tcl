# Stage 2: floorplan of one level
source flow/lib/session.tcl

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
dict for {block folder} $block_views {
    read_lef $folder/$block.lef
}

read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area of the netlist in um2, with each DFFHQN counted as the
# SDFH that replaces it at placement
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

source flow/$level/floorplan.tcl

global_connect
write_db $build/2_floorplan.odb
