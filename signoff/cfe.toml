include = "signoff/cfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# DECKS
# Above 10,000 cells the release bar runs the kit's main deck alone. In run route-5 the extra decks for
# wells and active and for latch-up had not ended after three hours of one core each, so every run here
# leaves them out as the release does; the sign-off log prints this on every run.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfe_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cfe_mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds the test inputs low"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_host"]
reason = "the lockup latch that hands scan chain 0 over from its host_clk flops to its clk flops"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.host_req", "u_regs.core_ack"]
reason = "the request and acknowledge levels of the register-port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_reset.held"]
to = ["u_regs.port_meta"]
reason = "the host reset level into clk through a plain two-flop synchronizer, which resets the core half of the register port at a clk edge"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset.held", "u_host_reset.meta"]
reason = "the host reset is asynchronous and reaches only its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
reason = "the core reset is asynchronous and reaches only its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.host_wdata", "u_host_if.host_write", "u_host_if.host_addr"]
to = ["u_regs.mem_wdata", "u_regs.cmd_write", "u_regs.cmd_addr", "u_regs.upper"]
reason = "held by the host side from before the request rises until the acknowledge returns; the core copies them once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_host_if.reg_rdata"]
reason = "held by the core from before the acknowledge rises; the host side copies it once its synchronized acknowledge is seen"

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
