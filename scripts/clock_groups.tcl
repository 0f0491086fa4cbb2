# Clock arrival by flop group on one database, first with placement estimates
# of the wires and then after a global route of this session's own, at the
# corners in CORNERS. A diagnostic: no stage reads it, and its global route is
# not the one of the stage that wrote the database.
#
#   LEVEL=rru_top BUILD=build/rru_top BLOCK_VIEWS=build/rru_bank CORNERS=ff \
#     DB=build/rru_top/4_cts.odb openroad -no_splash -exit scripts/clock_groups.tcl
#
# Groups: flops on the merge gate's clock, the return registers beside the
# banks, flops behind the egress gates, flops behind other gates, the rest of
# the register tree, and the four bank clock pins.
source flow/lib/session.tcl
source flow/$level/clock.tcl
read_db $env(DB)
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
# the clock stage's wire estimate and the global-route stage's layers
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment M2-$top_routing_layer 0.20

proc groups {tag} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set clock [[[$inst findITerm CLK] getNet] getName]
        if {[string match *merge_clk* $clock]} {
            set group merge
        } elseif {[string match return_data* $name]} {
            set group return
        } elseif {[regexp {(skid|output|bypass)_clk} $clock]} {
            set group egress
        } elseif {[string match *_clk* $clock] && ![string match clknet* $clock] && ![string match clkbuf_*_clk $clock]} {
            set group other_gated
        } else {
            set group ungated
        }
        dict lappend groups $group [get_property [get_pins $name/CLK] arrival_max_rise]
    }
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        dict lappend groups bank_pin [get_property [get_pins $bank/clk] arrival_max_rise]
    }
    dict for {group values} $groups {
        set values [lsort -real $values]
        puts [format "%s %-11s n %5d mean %.1f min %.1f max %.1f ps" $tag $group [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
    }
}
estimate_parasitics -placement
groups placement
global_route -critical_nets_percentage 0 -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
groups global_route
