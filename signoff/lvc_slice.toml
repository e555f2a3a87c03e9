include = "signoff/lvc_slice.limits.toml"
design = "designs/lvc_slice.json"

[files]
synth = "build/flow/lvc_slice/results/1_2_yosys.v"
odb = "build/flow/lvc_slice/results/6_final.odb"
gds = "build/flow/lvc_slice/results/6_final.gds"

[[macro]]
name = "ram_128x64_1r1w"
lef = "views/ram_128x64_1r1w.lef"
lib = { slow = "views/ram_128x64_1r1w_SS.lib", typical = "views/ram_128x64_1r1w_TT.lib", fast = "views/ram_128x64_1r1w_FF.lib" }
model = ["views/ram_128x64_1r1w_fault_pkg.sv", "views/ram_128x64_1r1w.sv"]

# Modes: one constraint set, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/lvc_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lvc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lvc_slice.sdc"]

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis; the RTL leaves scan_in unread and ties scan_out low"

# Scan ports keep 30% of the cycle outside the slice in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every other port: 610 ps for the top plus 160 ps of skew and variation between the levels,
# and hold held past the mean clock arrival, since the top covers the skew for hold
[[timing.port]]
name = "*"
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.77]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
