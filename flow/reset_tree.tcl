# RESET TREE
# The buffers between a gate and the RESET_B pins it feeds, found from each
# RESET_B pin up through every driver that is a buffer.
proc reset_tree {block} {
    set buffers {}
    set roots {}
    foreach inst [$block getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
            continue
        }
        set net [$reset getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                dict set roots [$cell getName] $cell
                break
            }
            if {[dict exists $buffers [$cell getName]]} {
                break
            }
            dict set buffers [$cell getName] $cell
            set net [[$cell findITerm A] getNet]
        }
    }
    return [list [dict values $buffers] [dict values $roots]]
}
