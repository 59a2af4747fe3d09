include = "signoff/alpm_partition_wide.limits.toml"
design = "designs/alpm_partition_wide.json"

[files]
synth = "build/alpm_partition_wide/synth.v"
def = "build/alpm_partition_wide/final.def"
gds = "build/alpm_partition_wide/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alpm_partition_wide_func.sdc"]
vars = { PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/alpm_partition_wide_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/wide/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by location after the first placement"

# the partition's ports face port registers of the top across a channel of at most 12 um
[[timing.port]]
name = "*"
input_ns = [0.03, 0.3]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[allow]]
what = "constant_output"
names = ["readback_data[36]", "readback_data[37]", "readback_data[38]", "readback_data[39]", "readback_data[40]", "readback_data[41]", "readback_data[42]", "readback_data[43]", "readback_data[44]", "readback_data[45]", "readback_data[46]", "readback_data[47]", "readback_data[48]", "readback_data[49]", "readback_data[50]", "readback_data[51]", "readback_data[52]", "readback_data[53]", "readback_data[54]", "readback_data[55]", "readback_data[56]", "readback_data[57]", "readback_data[58]", "readback_data[59]", "readback_data[60]", "readback_data[61]", "readback_data[62]", "readback_data[63]"]
reason = "the readback record holds a lane and an entry in bits 35:0, and the interface defines the bits above as 0"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer for scan_mode to hold, and its reset arrives synchronized from the top, which holds it in shift mode"
