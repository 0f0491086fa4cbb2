# Synthesis of one level at the slow corner (yosys -c)
yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/setup.tcl
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM

# Slow-corner cells, LVT and RVT
set cell_libs {}
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
foreach lib $cell_libs {
    read_liberty -lib -overwrite $lib
}

# DFFHQx4 has no scan twin. Scan flops come from the scan swap and clock gates
# from the RTL's wrappers, and the small xp cells stay out as on the platform.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# RTL, with SRAMs and hardened blocks as black boxes
foreach macro $macro_masters {
    read_liberty -lib -overwrite $lib_dir/$macro.lib
}
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module [concat $macro_masters $hard_blocks] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Registers that the RTL marks to stay apart (a kept wire driven by a flop, such
# as the reset tree's fan-out registers) get the keep attribute on the flop
# itself before any pass could merge equal ones.
yosys proc
yosys flatten
yosys setattr -set keep 1 a:keep w:* %i %ci1:+\$dff\[Q\] t:\$dff %i

# Coarse and fine generic synthesis. A level that sets keep_register_names
# runs the same passes without widening memories and without merging flops
# whose start value is unknown, so that every RTL register keeps its name.
if {[info exists keep_register_names] && $keep_register_names} {
    yosys opt_expr -keepdc
    yosys opt_clean
    yosys check
    yosys opt -nodffe -nosdff -keepdc
    yosys fsm
    yosys opt -keepdc
    yosys wreduce -keepdc
    yosys peepopt
    yosys opt_clean
    yosys alumacc
    yosys share
    yosys opt -keepdc
    yosys memory -nomap -nowiden
    yosys opt_clean
    yosys opt -fast -full -keepdc
    yosys memory_map
    yosys opt -full -keepdc
    yosys techmap
    yosys opt -fast -keepdc
    yosys hierarchy -check
    yosys check
    opt -purge -keepdc
    set opt_args {-keepdc}
} else {
    synth -top $design -flatten -noabc -run :fine
    synth -top $design -flatten -noabc -run fine:check
    opt -purge
    set opt_args {}
}

# Flops keep the register names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Cell mapping
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt {*}$opt_args
setundef -zero
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
# A level that sets tie_per_load gets a tie cell for every constant input, so
# that placement puts each beside its load and no constant crosses the die.
if {[info exists tie_per_load] && $tie_per_load} {
    hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
} else {
    hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
}
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Netlist and cell report
check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
