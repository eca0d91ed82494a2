#!/usr/bin/env python3
# Sensor settings without reset
import os
import sys

folder = sys.argv[1]
path = os.path.join(folder, "hiz_sensor_interface.sv")
text = open(path).read()
# Remove the reset of the enable and threshold registers. The sensor inputs
# then stay unknown after a reset from unknown state, and alarm_droop with them.
reset = """        if (!rst_n) begin
            sensor_enable <= 1'b0;
            sensor_threshold <= '0;
        end else if (load) begin"""
if text.count(reset) != 1:
    sys.exit(f"drop_sensor_reset: the reset of the sensor settings is not found in {path}")
with open(path, "w") as handle:
    handle.write(text.replace(reset, "        if (load) begin"))
print(f"drop_sensor_reset: removed the reset of sensor_enable and sensor_threshold in {path}")
