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

# Tags are seven bits at byte positions of the beat vector (Interface, Registers, Slice
# registers: UNIT_TAGS gives alloc_offset and discharge_offset in bytes), so bit 7 of each byte
# is never read; synthesis removes the input registers of those bits
[[allow]]
what = "unread_input"
names = ["bcast_vector[7]", "bcast_vector[15]", "bcast_vector[23]", "bcast_vector[31]", "bcast_vector[39]", "bcast_vector[47]", "bcast_vector[55]", "bcast_vector[63]", "bcast_vector[71]", "bcast_vector[79]", "bcast_vector[87]", "bcast_vector[95]", "bcast_vector[103]", "bcast_vector[111]", "bcast_vector[119]", "bcast_vector[127]", "bcast_vector[135]", "bcast_vector[143]", "bcast_vector[151]", "bcast_vector[159]", "bcast_vector[167]", "bcast_vector[175]", "bcast_vector[183]", "bcast_vector[191]", "bcast_vector[199]", "bcast_vector[207]", "bcast_vector[215]", "bcast_vector[223]", "bcast_vector[231]", "bcast_vector[239]", "bcast_vector[247]", "bcast_vector[255]", "bcast_vector[263]", "bcast_vector[271]", "bcast_vector[279]", "bcast_vector[287]", "bcast_vector[295]", "bcast_vector[303]", "bcast_vector[311]", "bcast_vector[319]", "bcast_vector[327]", "bcast_vector[335]", "bcast_vector[343]", "bcast_vector[351]", "bcast_vector[359]", "bcast_vector[367]", "bcast_vector[375]", "bcast_vector[383]", "bcast_vector[391]", "bcast_vector[399]", "bcast_vector[407]", "bcast_vector[415]", "bcast_vector[423]", "bcast_vector[431]", "bcast_vector[439]", "bcast_vector[447]", "bcast_vector[455]", "bcast_vector[463]", "bcast_vector[471]", "bcast_vector[479]", "bcast_vector[487]", "bcast_vector[495]", "bcast_vector[503]", "bcast_vector[511]"]
reason = "the property units read 7-bit tags at byte positions of bcast_vector; bit 7 of every byte is never read and its input register is removed"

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
