# leaf clock gates: at most 8 flops each, within 20 um in x plus y
set gate_group_size 8
set gate_group_span 20000

# tree on M6 and M7 in LVT buffers
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx12f_ASAP7_75t_L
set sink_cluster_size 16
set sink_cluster_diameter 30
set tree_buffer_distance 60

# macro branches: a repeater beyond 60 um
set repeater_reach 60000

# the register tree is delayed until its mean arrival is within 12 ps of the core tree's
set balance_buffer BUFx4_ASAP7_75t_L
set balance_gap 12

# repair margins after the tree
set cts_setup_margin 5
set cts_hold_margin 10

# Every spare flop must be clocked within 10 ps of the median of the flops within 10 um, late at SS and early
# at FF. A module more than half that away from it moves to the leaf of those flops that comes nearest.
set spare_gate_reach 10000
set spare_clock_limit 10.0
set spare_move_above 5.0
