# After global placement

# Stitch the scan chains
source $::env(SMU_FLOW_DIR)/scan_stitch.tcl

# Share the tie cells of flops without reset
source $::env(SMU_FLOW_DIR)/tie_share.tcl
smu_share_ties 8 30

# Remove the cells that the stitching leaves without a load
# Timing-driven placement buffers scan_en out to every scan enable pin, and the stitching then connects each of those
# pins to the port's net directly. The orphaned tree, 2,580 buffers in full-06, stayed to the end, and later repairs
# added buffers to it.
eliminate_dead_logic
