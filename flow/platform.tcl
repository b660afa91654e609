set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $::env(THREADS)

# LIBRARIES
# The SRAM view comes from the PDK: the platform's copy gives A_DOUT a
# maximum capacitance of 6.4e-14 pF, which stops the resizer.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
