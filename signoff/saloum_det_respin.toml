# Saloum-DET second stepping, metal-only respin of the base

include = "signoff/saloum_det.power.toml"
name = "saloum_det_respin"
design = "build/eco/design.json"
patience = 4

# Flow variant whose results are judged
[vars]
variant = "respin"

# files.synth is the flow's synthesis of the patched RTL (make respin-synth)
[files]
synth = "build/flow/results/ihp-sg13g2/saloum_det/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/saloum_det/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/saloum_det/$variant/saloum_det.gds"

# Metal-only change of the base's routed database
# Every cell keeps its master and place, and the base layers, fill included,
# stay as they are. Both spare flops that the respin uses sit on leaves of their
# own clock's tree in the base, the sticky bit's on clk_core and write data bit
# 0's on clk_csr, so no clock pin moves.
[frozen]
start = "build/flow/results/ihp-sg13g2/saloum_det/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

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

# Scan is stitched after placement, and the respin's two flops join chains by metal
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after floorplanning, the chains are stitched after global placement, and the respin joins its two flops to chains"

# Register map
# The ID's zero bits and the bits that no register holds read zero at every
# address, and no register takes DRAIN_IDLE's low six bits or the upper half.
# STATUS bit 0 and write data bit 0 are in use in this stepping.
[[allow]]
what = "constant_output"
names = ["csr_rdata[16]", "csr_rdata[17]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]",
         "csr_rdata[23]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "bits that are zero in the block identifier and held by no other register, which the register map reads as zero"

[[allow]]
what = "unread_input"
names = ["csr_wdata[1]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]",
         "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
         "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
         "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "DRAIN_IDLE holds bits 15:6 and the sticky overrun bit's clear takes bit 0; a write clears a counter whatever its value"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_front.core_req"]
reason = "four-phase request level from the register clock into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_regs.core_ack"]
reason = "four-phase acknowledge level from the core back to the register clock"

[[crossing]]
scheme = "qualified"
from = ["u_csr_front.core_addr", "u_csr_front.core_we", "u_csr_front.core_wdata", "spare_csr_flop_0"]
reason = "held in registers from the start of a request until its acknowledge; the core takes them only once the synchronized request is seen (the spare flop holds write data bit 0)"

[[crossing]]
scheme = "qualified"
from = ["u_csr_regs.core_rdata"]
reason = "held from the acknowledge until the request falls; the register side takes it only once the synchronized acknowledge is seen"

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

# Layout decks
# Over 10,000 cells the release runs the kit's main rules alone; the extra
# rules take over an hour on this die.
[decks]
extra_rules = false
