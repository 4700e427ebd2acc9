include = "signoff/smu.limits.toml"
design = "design.json"
patience = 3

# The flow variant whose results are judged: signoff run signoff/smu.toml -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/smu/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/smu/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/smu/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/smu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement; the chains, their lockup latch and the scan_out drivers are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the ring_clk flops to the clk flops"

# Crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["ring.core_acknowledge", "ring.ring_request"]
reason = "the ring access handshake: the request and acknowledge flags each pass two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["ring.header_flit", "ring.data_flit"]
to = ["ring.counter", "ring.counter_carry", "ring.counter_high", "ring.port_enable", "ring.read_data"]
reason = "the access's header and data stay in ring_clk flops from before the request until the acknowledge returns; clk flops take them only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["ring.read_data"]
to = ["ring.data_flit"]
reason = "read data stays in clk flops from the access until the next request; the ring node loads it only after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.release_sync.meta", "core_reset_sync.release_sync.q", "core_up_sync.release_sync.meta", "core_up_sync.release_sync.q"]
modes = ["func"]
reason = "rst_n asserts at once and is released through the core and ring-side reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_sync.release_sync.meta", "ring_reset_sync.release_sync.q"]
modes = ["func"]
reason = "ring_rst_n asserts at once and is released through the ring reset synchroniser"

# The kit's extra rule decks are left out, as the release bar leaves them out above 10,000 cells
# One of them alone ran 3 h 20 min on full-06 (drc-01, 0 items in every deck), longer than the rest of a sign-off run.
[decks]
extra_rules = false
