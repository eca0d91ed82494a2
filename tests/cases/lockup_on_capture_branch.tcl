# Top with one lockup latch clocked from the wrong branch
source flow/lib/common.tcl
read_db $build_dir/3_place.odb
set design [ord::get_db_block]

# Clock the first lockup latch between two of the top's flops from the flop
# that it feeds, the capturing branch, in place of the launching one
set moved ""
foreach inst [$design getInsts] {
    if {![string match lockup_* [$inst getName]] || [string match lockup_u_partition_* [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            set capture_clock [[[$iterm getInst] findITerm CLK] getNet]
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $capture_clock
            set moved [$inst getName]
            break
        }
    }
    if {$moved ne ""} {
        break
    }
}
if {$moved eq ""} {
    error "damage: no lockup latch between two flops found"
}
puts "damage: $moved clocked from the branch that it feeds"
set damaged damaged_lockup
if {[info exists ::env(FLOW_DAMAGED)]} {
    set damaged $::env(FLOW_DAMAGED)
}
write_db $build_dir/$damaged.odb
