# release 2.2, power recovery on the 140 MHz grade: the grade's settings with inferred clock gates
source flow/grade140.tcl

# clock gates
# After the tree a gate's clock pin leads its flip-flops by the gate and a leaf buffer, 0.5 to 0.7 ns
# at the slow corner with the early derate, so placement times the enables 0.6 ns early.
set gate_clock_latency -0.6
set gate_leaf_buffer sg13g2_buf_2

# spares, at release 2.1's planned places
set spare_plan $::env(SPARE_PLAN)
