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
# The rebudgeted split of each port group (specification, Floorplan, Partition port budget), counted from the mean
# clock arrival in every mode. The scan enable reaches every scan flop and clock gate, and has 60% of the period
# inside. The last entry of each mode is the loosest of the groups above it.
[[timing.port]]
name = "scan_enable"
input_ns = [0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "rst_n"
input_ns = [-0.02, 0.27]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "in_*"
input_ns = [-0.02, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "pix_ready"
input_ns = [0.03, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "pix_*"
output_ns = [-0.05, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "est_ready"
input_ns = [0.01, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "est_*"
output_ns = [-0.12, 0.23]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "cfg_*"
input_ns = [-0.03, 0.28]
output_ns = [0.04, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.01, 2.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.02, 0.77]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "*"
input_ns = [0.04, 0.27]
output_ns = [0.04, 0.23]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "scan_enable"
input_ns = [0, 2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "rst_n"
input_ns = [-0.02, 4.27]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "in_*"
input_ns = [-0.02, 4.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "pix_ready"
input_ns = [0.03, 4.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "pix_*"
output_ns = [-0.05, 4.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "est_ready"
input_ns = [0.01, 4.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "est_*"
output_ns = [-0.12, 4.23]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "cfg_*"
input_ns = [-0.03, 4.28]
output_ns = [0.04, 4.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.01, 2.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.02, 4.77]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
modes = ["shift", "capture"]

[[timing.port]]
name = "*"
input_ns = [0.04, 4.27]
output_ns = [0.04, 4.23]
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
