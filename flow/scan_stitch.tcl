set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_db $build/5_global_place.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
set chains 8

# SCAN ELEMENTS
# An element is one flop, or all stages of one synchronizer in stage order,
# so that a first stage feeds only its second stage.
set handle [open $build/synchronizers.txt]
set synchronizer_flops [string map {[ \\[ ] \\]} [split [string trim [read $handle]] "\n"]]
close $handle
set groups [dict create]
foreach name $synchronizer_flops {
    dict lappend groups [join [lrange [split $name .] 0 end-1] .] [$block findInst $name]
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
# The core is cut into eight stripes of equal flop count from west to east.
# A chain runs down the west half of its stripe and back up the east half,
# so that it starts and ends near its scan pins on the north edge.
set placed {}
foreach element $elements {
    set box [[lindex $element 0] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $element]
}
set placed [lsort -integer -index 0 $placed]
set total [llength $flops]
set stripes {}
set stripe {}
set count 0
foreach item $placed {
    lappend stripe $item
    incr count [llength [lindex $item 2]]
    if {$count >= $total * ([llength $stripes] + 1) / $chains && [llength $stripes] < $chains - 1} {
        lappend stripes $stripe
        set stripe {}
    }
}
lappend stripes $stripe

# Chains take the stripes in the west-to-east order of their scan_in pins.
set pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend pins [list $chain [$box xMin]]
}
set pins [lsort -integer -index 1 $pins]

# PORT BUFFERS
# Global placement put a buffer on each port. A chain starts on the net
# behind the scan_in port's buffer, if it has one, and its lockup latch is
# found behind the scan_out port's buffer.
proc through_buffers {net} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            return $net
        }
        set net $next
    }
}
proc behind_buffers {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# STITCH
set handle [open $build/reports/scan_stitch.txt w]
foreach pin $pins stripe $stripes {
    set chain [lindex $pin 0]
    set middle [lindex [lindex $stripe [expr {[llength $stripe] / 2}]] 0]
    set down {}
    set up {}
    foreach item $stripe {
        if {[lindex $item 0] < $middle} {
            lappend down $item
        } else {
            lappend up $item
        }
    }
    set order [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set net [through_buffers $net]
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
    # The RTL ties the latch input low until the chain is stitched.
    set latch [[behind_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set tie_net [[$latch findITerm D] getNet]
    [$latch findITerm D] disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    [$latch findITerm D] connect $net
    puts $handle "chain $chain: $length flops, lockup latch [$latch getName]"
}
close $handle

# CHAIN DESCRIPTION
# Traced from the database as stitched: from each scan_in port through the
# scan data pins to the lockup latch that drives scan_out, across the port
# buffers.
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
    if {[[[$block findBTerm "scan_out\[$chain\]"] getNet] getName] ne [[through_buffers $net] getName]} {
        error "chain $chain does not end at scan_out\[$chain\]"
    }
    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] [expr {[llength $names] - 1}] flops"
    foreach name $names {
        puts $handle "  [string map {\\ {}} $name]"
    }
}
close $handle

write_db $build/6_scan_stitch.odb
