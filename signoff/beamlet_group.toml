include = "signoff/beamlet_group.limits.toml"
design = "designs/beamlet_group.json"

[files]
synth = "build/beamlet_group/results/asap7/beamlet_group/base/1_2_yosys.v"
odb = "build/beamlet_group/results/asap7/beamlet_group/base/6_final.odb"
gds = "build/beamlet_group/results/asap7/beamlet_group/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/beamlet_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beamlet_group_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/beamlet_group_capture.sdc"]

# PORT BUDGETS
# Every input has 200 ps inside the partition and every output 300 ps, counted from the mean clock arrival, in every
# mode. The scan enable reaches every scan flop and clock gate, and has 60% of the period inside.
[[timing.port]]
name = "scan_enable"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "scan_enable"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the flow after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
         "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every partition register is 16 bits wide; the port carries the top's 32-bit write data"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[26]", "cfg_rdata[27]",
         "cfg_rdata[28]", "cfg_rdata[31]"]
reason = "read data above bit 15 comes only from GROUP_ID (0x626700 and the lag count), in which these bits are 0"
