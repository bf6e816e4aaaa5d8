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

# Reserved and unused fields
[[allow]]
what = "constant_output"
names = ["beat_data[45]", "beat_data[46]", "beat_data[47]", "beat_data[48]", "beat_data[49]", "beat_data[50]", "beat_data[51]", "beat_data[52]", "beat_data[53]", "beat_data[54]", "beat_data[55]", "beat_data[56]", "beat_data[57]", "beat_data[58]", "beat_data[59]", "beat_data[60]", "beat_data[61]", "beat_data[62]", "beat_data[63]"]
reason = "reserved beat header bits [63:45], zero in every beat kind (interface, Beat)"

[[allow]]
what = "unread_input"
names = ["blk_side[42]", "blk_side[43]", "blk_side[44]", "blk_side[45]", "blk_side[46]", "blk_side[47]", "blk_side[48]", "blk_side[49]", "blk_side[50]", "blk_side[51]", "blk_side[52]", "blk_side[53]", "blk_side[54]", "blk_side[55]", "blk_side[56]", "blk_side[57]", "blk_side[58]", "blk_side[59]", "blk_side[60]", "blk_side[61]", "blk_side[62]", "blk_side[63]"]
reason = "packet handle, sideband bits [63:42], which the block does not use (interface, Sideband)"

# Register port, cfg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_request"]
reason = "request level of a core register access, two flops in agg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_write", "u_reg_port.core_address", "u_reg_port.core_write_data"]
reason = "loaded when the port takes an access, before core_request rises, and changed only when it takes the next one, after the core side has seen the request fall or has been reset; a reset does not change them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.handshake_reset_n"]
reason = "configuration reset of the core side's handshake, a cfg_clk register of the sampled cfg_rst_n level, two flops in agg_sync"

# Register port, clk to cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_acknowledge"]
reason = "acknowledge level of a core register access, two flops in agg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_read_data"]
reason = "loaded when the core side serves an access, before core_acknowledge rises, and changed only when it serves the next one; a reset does not change it"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.handshake_in_reset"]
reason = "reset state of the core side's handshake, shown back to the port, two flops in agg_sync"

# Resets
# cfg_rst_n is synchronous to cfg_clk and reaches only cfg_clk registers.
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_reset_n"]
modes = ["func"]
reason = "core reset register read on cfg_clk as STATUS.CORE_RESET"

# Coverage
[[coverage.exclude]]
module = "agg_reg_core"
text = ["default: begin"]
reason = "state is two bits and is only ever loaded with IDLE, FLUSH or DONE, so code 3 cannot be reached after reset"

[[coverage.exclude]]
module = "agg_reg_port"
text = ["default: begin"]
reason = "state is three bits and is only ever loaded with the six named codes, so codes 6 and 7 cannot be reached after reset"
