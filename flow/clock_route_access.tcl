# Pin access for the clock trunk routing

read_db $::env(RESULTS_DIR)/$::env(SMU_CLOCK_ROUTE_STEM)_in.odb
pin_access
write_db $::env(RESULTS_DIR)/$::env(SMU_CLOCK_ROUTE_STEM)_access.odb
