set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set_thread_count $::env(THREADS)

# LIBRARIES BY CORNER
# The SRAM views come from the PDK, as in the placement stages. Its fast
# view is characterized at -55 C, the cells' at -40 C.
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram}_slow_1p08V_125C.lib] \
    typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib/${sram}_typ_1p20V_25C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram}_fast_1p32V_m55C.lib]]

set corners $::env(CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [dict get $corner_libs $corners] {
        read_liberty $lib
    }
}
