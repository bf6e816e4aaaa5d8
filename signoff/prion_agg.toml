# Prion-AGG sign-off configuration
include = "signoff/prion_agg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/prion_agg/base/1_2_yosys.v"
odb = "build/pd/6_final.odb"
gds = "build/pd/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prion_agg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prion_agg_shift.sdc"]

# Memories
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow puts in the scan flops and chains after synthesis, and the RTL ties scan_out low"

# Register port, cfg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_request"]
reason = "request level of a core register access, two flops in agg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_write", "u_reg_port.core_address", "u_reg_port.core_write_data"]
reason = "loaded before core_request rises and held until the acknowledge has fallen"

# Register port, clk to cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_acknowledge"]
reason = "acknowledge level of a core register access, two flops in agg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_read_data"]
reason = "loaded before core_acknowledge rises and held until the request has fallen"

# Resets
# cfg_rst_n is synchronous to cfg_clk and resets the cfg_clk registers directly. Only
# its path into clk is a crossing, so the entry is narrowed to that synchronizer.
[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reg_core.reset_sync.stage_first"]
modes = ["func"]
reason = "the core side of the handshake is reset by cfg_rst_n through agg_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_reset_n"]
modes = ["func"]
reason = "core reset register read on cfg_clk as STATUS.CORE_RESET"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n", "u_reset.core_reset_n"]
to = ["u_reg_core.reset_sync.stage_first", "u_reg_port.core_reset_sync.stage_first"]
modes = ["shift"]
reason = "every flop loads its scan input while shifting, so neither reset is used. Both reset crossings are checked in func"

# Coverage
[[coverage.exclude]]
module = "agg_reg_core"
text = ["default: begin"]
reason = "state is two bits and is only ever loaded with IDLE, FLUSH or DONE, so code 3 cannot be reached after reset"

[[coverage.exclude]]
module = "agg_reg_port"
text = ["default: begin"]
reason = "state is three bits and is only ever loaded with the six named codes, so codes 6 and 7 cannot be reached after reset"
