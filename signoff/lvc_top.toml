include = "signoff/lvc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/lvc_top/results/1_2_yosys.v"
odb = "build/flow/lvc_top/results/6_final.odb"
gds = "build/flow/lvc_top/results/6_final.gds"

[[macro]]
name = "ram_128x64_1r1w"
lef = "views/ram_128x64_1r1w.lef"
lib = { slow = "views/ram_128x64_1r1w_SS.lib", typical = "views/ram_128x64_1r1w_TT.lib", fast = "views/ram_128x64_1r1w_FF.lib" }
model = ["views/ram_128x64_1r1w_fault_pkg.sv", "views/ram_128x64_1r1w.sv"]

# The hardened slice, placed eight times; its views are written per corner by the flow
[[macro]]
name = "lvc_slice"
lef = "build/flow/lvc_slice/views/lvc_slice.lef"
gds = "build/flow/lvc_slice/results/6_final.gds"
lib = { slow = "build/flow/lvc_slice/views/lvc_slice_SS.lib", typical = "build/flow/lvc_slice/views/lvc_slice_TT.lib", fast = "build/flow/lvc_slice/views/lvc_slice_FF.lib" }

# Modes: one constraint set, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/lvc_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lvc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lvc_top.sdc"]

[timing]
max_delay_ns = 1.0

# Scan ports keep 30% of the shift cycle outside the top in shift. In func and bist they
# carry no data (scan_en is low, and scan_out is sampled only by the next shift), so they
# keep their checks with 5% of the cycle outside, a register's clock to output at the pin.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0.0, 5.0]
output_pct = [0.0, 5.0]

# Shift keeps the functional port budgets of func and bist
[[timing.port]]
name = ["probe_valid", "probe_data*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["viol_*", "stop_req"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 1.8]

# Asynchronous reset pins, each into two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "rst_n and reg_rst_n are asynchronous pins; each enters only lvc_reset_sync chains, rst_n in clk and reg_rst_n in reg_clk and in clk for the handshake"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are scan flops whose scan input comes from the chain, so the chains are not pure; shift moves only test data"

# Register handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port*request", "u_reg_bridge*response_ack", "slice_rst_n"]
reason = "request into clk, acknowledge into reg_clk, and the clk domain's reset state into reg_clk for RSTAT, each through a two-flop lvc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port*request_write", "u_reg_port*request_addr*", "u_reg_port*request_wdata*", "u_reg_bridge*response_data*"]
reason = "write, address and data are held while the request is high and captured in clk after the synchronized request; read data is held while the acknowledge is high and captured in reg_clk after the synchronized acknowledge"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis; the RTL leaves scan_in unread and ties scan_out low"
