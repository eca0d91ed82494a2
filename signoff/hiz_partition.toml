# Partition sign-off
include = "signoff/hiz_partition.limits.toml"
design = "designs/hiz_partition.json"

[files]
synth = "build/hiz_partition/1_synth.v"
odb = "build/hiz_partition/6_final.odb"
gds = "build/hiz_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiz_partition_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The bench runs the partition where it stands in the top, beside the sensor
[[macro]]
name = "droop_sensor"
model = ["views/droop_sensor.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched by location after placement"

# Each SRAM draws its power from its Liberty view in the workload, so no
# power is added to it here ([power] macro_mw must be above zero)

# Port budgets from the top's paths (derived in the floorplan chapter)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Wider budgets where the top needs more (floorplan chapter, Port budgets)
[[timing.port]]
name = "update_valid"
modes = ["func"]
input_ns = [0.01, 0.36]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "update_addr*"
modes = ["func"]
input_ns = [-0.02, 0.46]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "update_zmin*"
modes = ["func"]
input_ns = [-0.02, 0.46]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "update_zmax*"
modes = ["func"]
input_ns = [-0.02, 0.46]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.02, 0.39]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.01, 0.38]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [-0.01, 0.38]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "update_ready"
modes = ["func"]
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.73]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [-0.02, 0.3]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.02, 0.3]
output_ns = [-0.04, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
