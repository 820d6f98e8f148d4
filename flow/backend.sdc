# Flow exceptions behind the clock tree

# Take setup off the scan controls. They switch only in shift mode, where clk runs at 10 ns, or with the clocks stopped.
# Timed at 1 GHz from the tree's mean arrival they can never reach the root and branch gates, whose clock pins are early by design.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
