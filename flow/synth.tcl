yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib -overwrite $cell_lib $sram_lib

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design]
foreach dir $::env(RTL_INCLUDES) {
    lappend slang_args -I $dir
}
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# The frontend hands a black box the localparams of its RTL as parameters,
# which the black box's own netlist doesn't have, so they are dropped.
foreach module $::env(BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# Kit cells placed by hand in the RTL wrappers (clock gates, clock muxes,
# lockup latches) must reach the layout unchanged. They are kept here and
# listed for the floorplan, which holds them while it removes buffers.
setattr -set keep 1 -set rtl_cell 1 t:sg13g2_*

# COARSE AND FINE
synth -top $design -run :fine
synth -top $design -run fine:check
opt -purge

# REGISTERS
# Flops are named after the register bit they hold, so that timing reports,
# scan chains and equivalence points use the RTL names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# COMBINATIONAL MAPPING
# The area script of the flow maps for delay, which gives much faster logic
# on this kit than the speed script.
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# SYNCHRONIZERS
# Flops of the synchronizer wrappers are listed, so that scan stitching keeps
# each synchronizer's stages together and never ends a chain on one.
foreach module $::env(SYNC_MODULES) {
    setattr -set synchronizer 1 $module/t:sg13g2_*df* $module\$*/t:sg13g2_*df*
}

# HIERARCHY REPORT
tee -q -o $reports/synth_hierarchy.txt stat -liberty $cell_lib -liberty $sram_lib -top $design -hierarchy

# FLATTEN
# Instance paths survive as cell name prefixes (u_window.u_arbiter._123_).
flatten
opt_clean -purge
check -assert -mapped
tee -q -o $reports/synth_check.txt check
tee -q -o $reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib

# CELL COUNT
# ABC buffers are removed again at the floorplan, so the count is given with
# and without them.
set cells [llength [tee -q -s result.string select -list t:*]]
set macros [llength [tee -q -s result.string select -list t:RM_IHPSG13_*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_* a:rtl_cell %d]]
set handle [open $reports/synth_cells.txt w]
puts $handle "design            $design"
puts $handle "cells             $cells"
puts $handle "macros            $macros"
puts $handle "buffers           $buffers"
puts $handle "cells_no_buffers  [expr {$cells - $buffers}]"
close $handle

set handle [open $build/rtl_cells.txt w]
foreach cell [tee -q -s result.string select -list a:rtl_cell] {
    puts $handle [lindex [split $cell /] end]
}
close $handle

set handle [open $build/synchronizers.txt w]
foreach cell [tee -q -s result.string select -list a:synchronizer] {
    puts $handle [lindex [split $cell /] end]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
