# Partition ECO settings

# Time edited nets a quarter longer than the placement estimate
# On partition run S's first ECO database, 1,096 sampled nets (every 40th
# net of 2 to 40 pins) had 1.23 times as much wire capacitance once
# extracted as the placement estimate gave them (median 1.25). One net on
# the worst path of its second round had 46.5 fF against 22.8 fF estimated.
set eco_wire_scale 1.25
