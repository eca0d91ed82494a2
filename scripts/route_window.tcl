# Routing trial on a window of a block

# Inputs
# ROUTE_SRC is a database, ROUTE_WINDOW the window in um (x0 y0 x1 y1),
# ROUTE_ADJ pairs of layers and fractions for global routing, ROUTE_ITER the
# router's last pass, ROUTE_TAG the report name; ROUTE_PAD pads every cell by
# that many sites, ROUTE_NO_NDR takes the non-default rules off, and
# ROUTE_MIN_LAYER replaces the block's lowest signal layer; ROUTE_NO_M2_RAILS
# takes the M2 supply rails out, leaving the supply vias.
source flow/lib/common.tcl
source flow/$block/clock.tcl
set tag $::env(ROUTE_TAG)
lassign $::env(ROUTE_WINDOW) window_x0 window_y0 window_x1 window_y1
read_db $::env(ROUTE_SRC)
set block [ord::get_db_block]

# Keep only the cells in the window
set removed 0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$x < $window_x0 || $x > $window_x1 || $y < $window_y0 || $y > $window_y1} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

# Drop the nets left with fewer than two pins
set dropped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "route_window: removed $removed cells and $dropped nets, [llength [$block getInsts]] cells left"

# Take out the M2 rails
if {[info exists ::env(ROUTE_NO_M2_RAILS)]} {
    set rails 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
                    odb::dbSBox_destroy $box
                    incr rails
                }
            }
        }
    }
    puts "route_window: $rails M2 rail shapes taken out"
}

# Pad and legalise
if {[info exists ::env(ROUTE_PAD)] && $::env(ROUTE_PAD) > 0} {
    set_placement_padding -global -left $::env(ROUTE_PAD) -right $::env(ROUTE_PAD)
    detailed_placement
}

# Route
if {[info exists ::env(ROUTE_MIN_LAYER)]} {
    set min_routing_layer $::env(ROUTE_MIN_LAYER)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layers fraction} $::env(ROUTE_ADJ) {
    set_global_routing_layer_adjustment $layers $fraction
}
if {[info exists ::env(ROUTE_NO_NDR)]} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose
detailed_route -output_drc $build_dir/$tag.drc -droute_end_iter $::env(ROUTE_ITER) -verbose 1
