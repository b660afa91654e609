set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_liberty $::env(REGION_LIB)
read_db $build/5_global_place.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
set chains 8
set regions {u_region0 u_region1 u_region2 u_region3}

# SCAN ELEMENTS
# An element is one flop, or all stages of one synchronizer in stage order.
# Synchronizers of the test clock divider are not scanned.
set handle [open $build/synchronizers.txt]
set synchronizer_flops [string map {[ \\[ ] \\]} [split [string trim [read $handle]] "\n"]]
close $handle
set groups [dict create]
foreach name $synchronizer_flops {
    set inst [$block findInst $name]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend groups [join [lrange [split $name .] 0 end-1] .] $inst
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set elements {}
set grouped [dict create]
dict for {prefix members} $groups {
    set order {}
    set drivers [dict create]
    foreach inst $members {
        dict set drivers [[$inst findITerm Q] getNet] $inst
    }
    foreach inst $members {
        if {![dict exists $drivers [[$inst findITerm D] getNet]]} {
            set stage $inst
        }
    }
    while {1} {
        lappend order $stage
        dict set grouped [$stage getName] 1
        set next {}
        foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $members [$iterm getInst]] >= 0} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        set stage $next
    }
    if {[llength $order] != [llength $members]} {
        error "synchronizer $prefix is not a single chain of flops"
    }
    lappend elements $order
}
foreach inst $flops {
    if {![dict exists $grouped [$inst getName]]} {
        lappend elements [list $inst]
    }
}

# ORDER BY LOCATION
# The scan_in pins lie on the west edge, so the top logic is cut into eight
# bands of equal flop count from north to south. A segment runs east along
# the north half of its band and back west along the south half, ending
# near the lockup latch, which sits between the west pins and partition 0.
set placed {}
foreach element $elements {
    set box [[lindex $element 0] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $element]
}
set placed [lsort -integer -decreasing -index 1 $placed]
set total [llength $flops]
set bands {}
set band {}
set count 0
foreach item $placed {
    lappend band $item
    incr count [llength [lindex $item 2]]
    if {$count >= $total * ([llength $bands] + 1) / $chains && [llength $bands] < $chains - 1} {
        lappend bands $band
        set band {}
    }
}
lappend bands $band

set pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend pins [list $chain [$box yMin]]
}
set pins [lsort -integer -decreasing -index 1 $pins]

# STITCH
# The RTL feeds each lockup latch from scan_in[k], through the port buffer
# since global placement; the segment starts on that net and the latch is
# moved to its end.
set handle [open $build/reports/scan_stitch.txt w]
foreach pin $pins band $bands {
    set chain [lindex $pin 0]
    set middle [lindex [lindex [lsort -integer -index 1 $band] [expr {[llength $band] / 2}]] 1]
    set east {}
    set west {}
    foreach item $band {
        if {[lindex $item 1] >= $middle} {
            lappend east $item
        } else {
            lappend west $item
        }
    }
    set order [concat [lsort -integer -index 0 $east] [lsort -integer -decreasing -index 0 $west]]

    # The first element is clocked by core_clk. The scan_in budget counts
    # from the core_clk registers, and a reg_clk register there is held to
    # the crossing's 8.46 ns from that arrival, which it missed by 0.9 ns.
    for {set first 0} {$first < [llength $order]} {incr first} {
        set inst [lindex [lindex $order $first] 2 0]
        if {[[[$inst findITerm CLK] getNet] getName] ne "reg_clk"} {
            break
        }
    }
    set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]

    set latch [$block findInst "gen_scan_lockup\\\[$chain\\\].u_lockup_latch.u_cell"]
    set net [[$latch findITerm D] getNet]
    [$latch findITerm D] disconnect
    set length 0
    foreach item $order {
        foreach inst [lindex $item 2] {
            [$inst findITerm SCD] connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan_q]
                $q connect $net
            }
            incr length
        }
    }
    [$latch findITerm D] connect $net
    puts $handle "chain $chain: $length top flops, lockup latch [string map {\\ {}} [$latch getName]]"
}
close $handle

# CHAIN DESCRIPTION
# Traced from the database as stitched: from each scan_in port through the
# top's scan data pins to its lockup latch, then through the partitions'
# scan ports in order to scan_out. Timing-driven placement buffers the long
# nets between the partitions, so the trace passes through buffers, the port
# buffers too, and through the test mode gate in front of each scan_out port.
proc through_buffers {net} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {([string match sg13g2_buf_* [[$inst getMaster] getName]] && $pin eq "A") ||
                ([string match {gen_scan_gate*.u_scan_gate.u_cell} [$inst getName]] && $pin eq "B")} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            return $net
        }
        set net $next
    }
}

set handle [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set names {}
    set net [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            error "chain $chain breaks after [lindex $names end]"
        }
        lappend names [$next getName]
        set net [[$next findITerm Q] getNet]
        if {[[$next getMaster] getName] eq "sg13g2_dllrq_1"} {
            break
        }
    }
    foreach region $regions {
        set inst [$block findInst $region]
        if {[through_buffers $net] ne [[$inst findITerm "scan_in\[$chain\]"] getNet]} {
            error "chain $chain does not enter $region at scan_in\[$chain\]"
        }
        lappend names "$region scan_in\[$chain\] to scan_out\[$chain\]"
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
    if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne [through_buffers $net]} {
        error "chain $chain does not end at scan_out\[$chain\]"
    }
    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] [expr {[llength $names] - 5}] top flops"
    foreach name $names {
        puts $handle "  [string map {\\ {}} $name]"
    }
}
close $handle

write_db $build/6_scan_stitch.odb
