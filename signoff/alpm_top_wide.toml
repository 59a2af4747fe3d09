include = "signoff/alpm_top_wide.limits.toml"
design = "designs/alpm_top_wide.json"

[files]
# the standard synthesized and routed top, merged with the derivative's partition GDS
synth = "build/alpm_top/synth.v"
def = "build/alpm_top_wide/final.def"
gds = "build/alpm_top_wide/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alpm_top_func.sdc"]
vars = { PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/alpm_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/wide/fakeram7_256x256.sv"]

[[macro]]
name = "alpm_partition"
lef = "build/alpm_partition_wide/alpm_partition.lef"
gds = "build/alpm_partition_wide/final.gds"
report = "build/signoff/alpm_partition_wide/report.json"
lib = { slow = "build/alpm_partition_wide/alpm_partition_slow.lib", typical = "build/alpm_partition_wide/alpm_partition_typical.lib", fast = "build/alpm_partition_wide/alpm_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by location after the first placement"

# Every port is driven and loaded alike. Ports without a budget of their own in the specification
# (key_ready, the scan ports, and every port in shift mode) are held to 200 ps, a fifth of the 1.0 GHz period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where chains 0 to 7 leave a partition for the top's flops; open while core_clk is low, so the partition's last flop gains half a cycle of hold at the top"

# management link: FIFO reset handshake, reset crossings, Gray pointers and the storage words they guard
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_link.u_core_handshake.state", "u_mgmt_link.u_mgmt_handshake.state"]
reason = "states of the FIFO reset handshake, each seen through a two-stage sync_bit on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_link.u_core_reset_sync.stages", "u_mgmt_link.u_mgmt_reset_sync.stages"]
reason = "each domain's synchronized reset reaches the other domain through a two-stage sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_link.u_cfg_fifo.write_gray", "u_mgmt_link.u_cfg_fifo.read_gray", "u_mgmt_link.u_rsp_fifo.write_gray", "u_mgmt_link.u_rsp_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one two-stage sync_bit a bit"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_link.u_cfg_fifo.g_word[*].word", "u_mgmt_link.u_rsp_fifo.g_word[*].word"]
reason = "FIFO storage words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset pin enters through a three-stage sync_reset of its own domain, and core_rst_n also through the management side's intake synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset inactive in shift mode, so the reset pins reach no register there"

# The supply enters through micro-bumps on a 43.2 um grid centred on the index macros, VDD and VSS
# alternating, each a 16 um pad over two M9 straps of its net (three points a strap). Printed by
# scripts/bump_sources.py from the routed DEF.
[power]
sources.VDD = [["M9", 51.1, 33.384], ["M9", 51.1, 39.384], ["M9", 51.1, 45.384], ["M9", 40.5, 33.384], ["M9", 40.5, 39.384], ["M9", 40.5, 45.384], ["M9", 137.5, 33.384], ["M9", 137.5, 39.384], ["M9", 137.5, 45.384], ["M9", 126.9, 33.384], ["M9", 126.9, 39.384], ["M9", 126.9, 45.384], ["M9", 223.9, 33.384], ["M9", 223.9, 39.384], ["M9", 223.9, 45.384], ["M9", 213.3, 33.384], ["M9", 213.3, 39.384], ["M9", 213.3, 45.384], ["M9", 94.3, 76.584], ["M9", 94.3, 82.584], ["M9", 94.3, 88.584], ["M9", 83.7, 76.584], ["M9", 83.7, 82.584], ["M9", 83.7, 88.584], ["M9", 180.7, 76.584], ["M9", 180.7, 82.584], ["M9", 180.7, 88.584], ["M9", 170.1, 76.584], ["M9", 170.1, 82.584], ["M9", 170.1, 88.584], ["M9", 256.5, 76.584], ["M9", 256.5, 82.584], ["M9", 256.5, 88.584], ["M9", 51.1, 119.784], ["M9", 51.1, 125.784], ["M9", 51.1, 131.784], ["M9", 40.5, 119.784], ["M9", 40.5, 125.784], ["M9", 40.5, 131.784], ["M9", 137.5, 119.784], ["M9", 137.5, 125.784], ["M9", 137.5, 131.784], ["M9", 126.9, 119.784], ["M9", 126.9, 125.784], ["M9", 126.9, 131.784], ["M9", 94.3, 162.984], ["M9", 94.3, 168.984], ["M9", 94.3, 174.984], ["M9", 83.7, 162.984], ["M9", 83.7, 168.984], ["M9", 83.7, 174.984], ["M9", 170.1, 162.984], ["M9", 170.1, 168.984], ["M9", 170.1, 174.984], ["M9", 51.1, 206.184], ["M9", 51.1, 212.184], ["M9", 51.1, 218.184], ["M9", 40.5, 206.184], ["M9", 40.5, 212.184], ["M9", 40.5, 218.184], ["M9", 137.5, 206.184], ["M9", 137.5, 212.184], ["M9", 137.5, 218.184], ["M9", 126.9, 206.184], ["M9", 126.9, 212.184], ["M9", 126.9, 218.184]]
sources.VSS = [["M9", 89.1, 33.384], ["M9", 89.1, 39.384], ["M9", 89.1, 45.384], ["M9", 78.5, 33.384], ["M9", 78.5, 39.384], ["M9", 78.5, 45.384], ["M9", 175.5, 33.384], ["M9", 175.5, 39.384], ["M9", 175.5, 45.384], ["M9", 164.9, 33.384], ["M9", 164.9, 39.384], ["M9", 164.9, 45.384], ["M9", 251.3, 33.384], ["M9", 251.3, 39.384], ["M9", 251.3, 45.384], ["M9", 45.9, 76.584], ["M9", 45.9, 82.584], ["M9", 45.9, 88.584], ["M9", 35.3, 76.584], ["M9", 35.3, 82.584], ["M9", 35.3, 88.584], ["M9", 132.3, 76.584], ["M9", 132.3, 82.584], ["M9", 132.3, 88.584], ["M9", 121.7, 76.584], ["M9", 121.7, 82.584], ["M9", 121.7, 88.584], ["M9", 218.7, 76.584], ["M9", 218.7, 82.584], ["M9", 218.7, 88.584], ["M9", 208.1, 76.584], ["M9", 208.1, 82.584], ["M9", 208.1, 88.584], ["M9", 89.1, 119.784], ["M9", 89.1, 125.784], ["M9", 89.1, 131.784], ["M9", 78.5, 119.784], ["M9", 78.5, 125.784], ["M9", 78.5, 131.784], ["M9", 164.9, 119.784], ["M9", 164.9, 125.784], ["M9", 164.9, 131.784], ["M9", 45.9, 162.984], ["M9", 45.9, 168.984], ["M9", 45.9, 174.984], ["M9", 35.3, 162.984], ["M9", 35.3, 168.984], ["M9", 35.3, 174.984], ["M9", 132.3, 162.984], ["M9", 132.3, 168.984], ["M9", 132.3, 174.984], ["M9", 121.7, 162.984], ["M9", 121.7, 168.984], ["M9", 121.7, 174.984], ["M9", 89.1, 206.184], ["M9", 89.1, 212.184], ["M9", 89.1, 218.184], ["M9", 78.5, 206.184], ["M9", 78.5, 212.184], ["M9", 78.5, 218.184], ["M9", 164.9, 206.184], ["M9", 164.9, 212.184], ["M9", 164.9, 218.184]]
