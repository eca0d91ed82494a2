# Top-level sign-off
include = "signoff/hiz.limits.toml"
design = "designs/hiz.json"

# The top reads eight partitions flat: every tool gets four times its usual time
patience = 4

[files]
synth = "build/hiz/1_synth.v"
odb = "build/hiz/6_final.odb"
gds = "build/hiz/6_final.gds"

# Each partition draws its own sign-off run's power at the top (16.678 mW,
# func at TT, the partition built at commit 2b33dd2, power check of its sign-off run), since its
# timing views carry no power; the SRAMs' share of it is their Liberty power
[power]
macro_mw.hiz_partition = 16.678

[[mode]]
name = "func"
sdc = ["constraints/hiz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiz_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "hiz_partition"
lef = "build/hiz_partition/views/hiz_partition.lef"
gds = "build/hiz_partition/6_final.gds"
lib = { slow = "build/hiz_partition/views/hiz_partition_ss.lib", typical = "build/hiz_partition/views/hiz_partition_tt.lib", fast = "build/hiz_partition/views/hiz_partition_ff.lib" }

[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["views/droop_sensor.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset pin, synchronized by hiz_sync"

# The depth unit's returns carry 24-bit depths, of which the top keeps the
# upper 14 bits (interface specification, summaries: a stored value stands
# for a bucket of 1,024 depths), so the lower 10 bits of
# rmin and rmax are not read
[[allow]]
what = "unread_input"
names = ["depth0_data[18]", "depth0_data[19]", "depth0_data[20]", "depth0_data[21]", "depth0_data[22]", "depth0_data[23]", "depth0_data[24]", "depth0_data[25]", "depth0_data[26]", "depth0_data[27]", "depth0_data[42]", "depth0_data[43]", "depth0_data[44]", "depth0_data[45]", "depth0_data[46]", "depth0_data[47]", "depth0_data[48]", "depth0_data[49]", "depth0_data[50]", "depth0_data[51]", "depth1_data[18]", "depth1_data[19]", "depth1_data[20]", "depth1_data[21]", "depth1_data[22]", "depth1_data[23]", "depth1_data[24]", "depth1_data[25]", "depth1_data[26]", "depth1_data[27]", "depth1_data[42]", "depth1_data[43]", "depth1_data[44]", "depth1_data[45]", "depth1_data[46]", "depth1_data[47]", "depth1_data[48]", "depth1_data[49]", "depth1_data[50]", "depth1_data[51]"]
reason = "each return's rmin and rmax keep only their upper 14 bits; bits 27:18 and 51:42 of each channel's data are dropped by design"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, added by the scan stitching after placement; they are transparent while the launching branch's clock is low and carry only scan data"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# Scan ports in functional mode, where scan_en is held low and scan_in
# reaches only SI pins; the specification budgets them in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Every port in shift mode, at half the 5 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
