set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# scan_replace runs before the power grid because it crashes on this kit
# once the grid is built.
scan_replace

set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SCE]
    if {[$pin getNet] eq "NULL"} {
        $pin connect $scan_enable
        incr count
    }
}
puts "scan flops $count"

# LOCKUP LATCHES
# Each chain ends in a latch that is transparent while clk is low. A latch
# already driving the chain's scan_out port (a lockup_latch wrapper in the
# RTL) is kept; otherwise the port's tie cell is replaced by a new latch.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set clock [[$block findBTerm clk] getNet]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [[$driver getMaster] getName] eq "sg13g2_dllrq_1"} {
        puts "chain $chain ends in RTL latch [$driver getName]"
        continue
    }
    if {$driver ne "NULL"} {
        if {![string match sg13g2_tie* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 1} {
            error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell alone"
        }
        odb::dbInst_destroy $driver
    }
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
    [$latch findITerm Q] connect $net
    [$latch findITerm GATE_N] connect $clock
    set tie [odb::dbInst_create $block $tie_master scan_lockup_${chain}_tie]
    set tie_net [odb::dbNet_create $block scan_lockup_${chain}_reset_b]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    puts "chain $chain ends in new latch [$latch getName]"
}

write_db $build/3_scan.odb
