# Scan enable in the flow

# Free scan enable
# The functional constraints hold scan_en low by case analysis. The flow frees it, so that each flop's path to the next
# flop's scan data pin (SCD) gets hold repair and the enable's fanout tree is timed. scan_mode stays at 0, so that the
# resets are timed through their synchronisers.
unset_case_analysis [get_ports scan_en]

# Give scan enable the shift mode's input budget
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 18.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]

# Time scan enable at the shift period
# scan_en is tied low in functional use and changes only on the tester's 40 ns clock, so its paths only ever run at
# 40 ns. At the 7.14 ns clock the placed database of full-06 read -5.5 ns on the SCE pins, and the repair after the
# tree spent its first passes on the enable's buffers. The bound is the flow's own. The committed constraints hold
# scan_en by case analysis in both modes. Its hold check stays at the launch edge.
# The scan data paths keep the 7.14 ns clock for setup, which they meet. The same bound on every SCD pin by name ran
# OpenSTA for over 19 minutes without finishing when this file was sourced a second time, as the tree stage does.
set_max_delay 40.0 -from [get_ports scan_en]
puts "Scan enable left free for the flow and timed at 40 ns"
