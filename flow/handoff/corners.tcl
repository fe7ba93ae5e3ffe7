# Corners of the hand-off views

set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x32_c2_bm_bist

# Liberty and capacitance scale of each corner, as sign-off reads them. The
# kit has no fast SRAM view at -40 C, so the fast corner takes the -55 C one.
set corners [dict create \
  slow [dict create scale 1.12 liberty [list $stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram}_slow_1p08V_125C.lib]] \
  typ  [dict create scale 1    liberty [list $stdcell_lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib/${sram}_typ_1p20V_25C.lib]] \
  fast [dict create scale 0.88 liberty [list $stdcell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram}_fast_1p32V_m55C.lib]]]
