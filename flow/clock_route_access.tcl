# Pin access for the clock trunk routing

read_db $::env(RESULTS_DIR)/5_1_clock_route_in.odb
pin_access
write_db $::env(RESULTS_DIR)/5_1_clock_route_access.odb
