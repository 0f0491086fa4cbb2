# rru_top clock tree settings

# M5 is what the tree routes on, at 19 ohm/um against the platform's 51.
set clock_wire_layer M5
set clock_routing_layers M4-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# Leaves take at most 20 sinks against a fanout limit of 24, as in the bank.
set leaf_sinks 20
set leaf_diameter 30
set leaf_fanout_limit 24

# repair margins in ps, hold with room for the flat timing at the top
set setup_margin 10
set hold_margin 12

# The banks' clock pins stay off the tree builder, and its own balancing of
# insertion is off: it put a chain of ten delay buffers on the register tree and
# another on the clock gates' tree, which left 600 ps of clock path outside the
# common trunk. The banks and the clock gates are hung afterwards on the tree
# net that clocks their flops with the top's own (clock_balance.tcl).
set clock_balanced_blocks {rru_bank}
set clock_tree_options {-no_insertion_delay}
