set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_db $build/2_floorplan.odb

set block [ord::get_db_block]

# SCAN FLOPS
# The test clock divider runs on clk_test in every mode and is not scanned:
# its flops are held while scan_replace runs, which skips them, and released
# afterwards. As in the partition, this runs before the power grid.
set divider {}
foreach inst [$block getInsts] {
    if {[string match u_test_clocking.* [$inst getName]] && [string match sg13g2_df* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend divider $inst
    }
}
scan_replace
foreach inst $divider {
    $inst setDoNotTouch 0
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} {
        error "divider flop [$inst getName] was replaced by [[$inst getMaster] getName]"
    }
}

# The scan registers take the test clocking's alignment, which changes only
# while every phase is low, rather than the scan_en port.
set scan_enable [$block findNet scan_shift]
if {$scan_enable eq "NULL"} {
    error "no net scan_shift from the test clocking"
}
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] && [lsearch -exact $divider $inst] < 0} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
    if {![string match sg13g2_sdf* $master]} {
        continue
    }
    set pin [$inst findITerm SCE]
    if {[$pin getNet] eq "NULL"} {
        $pin connect $scan_enable
        incr count
    }
}
puts "scan flops $count, divider flops left unscanned [llength $divider]"

# LOCKUP LATCHES
# Each top segment ends in the RTL's latch, whose D still comes straight
# from scan_in[k] and whose Q feeds u_region0.scan_in[k].
set region [$block findInst u_region0]
for {set chain 0} {$chain < 8} {incr chain} {
    set latch [$block findInst "gen_scan_lockup\\\[$chain\\\].u_lockup_latch.u_cell"]
    if {$latch eq "NULL"} {
        error "lockup latch of chain $chain is missing"
    }
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {[[$latch findITerm D] getNet] ne $input} {
        error "lockup latch [$latch getName] is not fed by scan_in\[$chain\]"
    }
    if {[[$latch findITerm Q] getNet] ne [[$region findITerm "scan_in\[$chain\]"] getNet]} {
        error "lockup latch [$latch getName] does not feed u_region0 scan_in\[$chain\]"
    }
}

write_db $build/3_scan.odb
