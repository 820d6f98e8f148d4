# Flow exceptions behind the clock tree

# Take setup off the scan controls, which the flow's single constraint set leaves free for hold repair. They switch
# only while clk and pclk are stopped, and every sign-off mode holds them by case analysis, so no mode times them.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
