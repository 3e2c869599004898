# read by synthesis after the functional constraints, for release 2.2's inferred clock gates

# static test inputs
# Case analysis holds both in function, but an untimed input on the reset's test bypass would leave
# every register's enable on its multiplexer.
set_input_delay 0.0 -clock clk [get_ports {test_mode scan_en}]

# gating checks
# After the tree a gate's clock pin is 0.5 to 0.7 ns ahead of its flip-flops at the slow corner, so an
# enable must settle 0.6 ns earlier than their data.
set_clock_gating_check -setup 0.6
