# Saloum-DET sign-off configuration

include = "signoff/saloum_det.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/saloum_det/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/saloum_det/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/saloum_det/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/saloum_det.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saloum_det.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after floorplanning and the chains are stitched after global placement"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_front.request_q"]
reason = "four-phase request level from the register clock into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_regs.ack_q"]
reason = "four-phase acknowledge level from the core back to the register clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n"]
modes = ["func"]
reason = "asynchronous reset ports, synchronized in both directions by reset_sync"

# Functional ports in scan shift
# The limits give these ports budgets in func only. In shift they keep the
# same budgets, so that every path in that mode is constrained.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "byte_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["rst_core_n", "rst_csr_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# Scan ports in func
# scan_en is held low in func, so the scan inputs reach only scan pins that no
# flip-flop takes and the scan outputs are held low. The ports keep a delay so
# that none is unconstrained, a nominal 1 ns in place of the shift budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
