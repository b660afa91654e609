set failures {}

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

# PLACEMENT
if {[catch {tee -quiet -variable messages {check_placement -verbose}} error]} {
    lappend failures "check_placement: $error"
    foreach line [split [string trim $messages] "\n"] {
        lappend failures "check_placement: $line"
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend failures "[$inst getName] is not placed"
    }
}

# MACROS
# Inside the core, on the manufacturing grid and on the site and row grid
# of the core, fixed, and clear of each other.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend failures "macro $name is off the site grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
if {![llength $macros]} {
    lappend failures "no macro found"
}

# SUPPLY
# Every supply pin sits on a supply net, and each net passes the grid check.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {tee -quiet -variable messages [list check_power_grid -net $net]} error]} {
        lappend failures "check_power_grid $net: $error"
        foreach line [lrange [split [string trim $messages] "\n"] 0 19] {
            lappend failures "check_power_grid $net: $line"
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS placement legal, [llength $macros] macros legal, supply connected"
