# Partition routing settings

# Capacity kept back for the detailed router
# At the platform's 0.25 on every layer, three rounds of global routing left
# 39 overflowing edges on M4 to M6, and at 0.15 on every layer it routed with
# none, with M2 and M3 at half of their tracks and M4 to M6 at 20 to 38%. The
# detailed router then failed on M2 and M3 (end-of-line keep-out, shorts and
# spacing there made up most of its markers), where the cells' pin access
# takes tracks that the capacity model does not count. M2 and M3 now keep
# back more, so that global routing moves the longer wires up to M4 to M6.
# At 0.5 and 0.4 it still overflowed after 50 rounds, in the table. At 0.4
# and 0.3 it converged after 44 rounds, but the detours left setup at -250 ps
# after slew repair, and the setup repair that followed made no progress in
# 45 minutes. At 0.25 and 0.2 it converges in 12 rounds and setup repair
# reaches +16.6 ps.
set route_adjustments {M2 0.25 M3 0.2 M4-M6 0.15}

# Wires timed as heavy as the extraction reads them
# On the layout of commit 91351a7's RTL, the extracted wire capacitance of
# each net after detailed routing, against the global-route estimate of the
# same net, had a median ratio of 1.13 on nets of 2 to 10 fF, 1.25 on 10 to
# 20 fF and 1.28 on 20 to 60 fF; the long read-out nets of the worst paths
# had 1.3 to 1.4 and their resistance 1.08 to 1.15 (the same database
# estimated and extracted). Setup fell from +18.2 ps at global route to
# -35.2 ps after detailed routing.
set grt_wire_scale {capacitance 1.25 resistance 1.10}
