# ============================================================================
# final_picture.tcl  Picture of the routed block
# ============================================================================
#
# Runs in OpenROAD with QT_QPA_PLATFORM=offscreen. Environment: PICTURE_DEF,
# PICTURE_PNG.

# The same views as the layout stages: the flow platform's technology and
# cell LEFs and the kit's SRAMs.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master [expr {[info exists ::env(SRAM_MASTERS)] && $::env(SRAM_MASTERS) ne "" ? $::env(SRAM_MASTERS) : {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}}] {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires over the cells and macros. The supply grid and
# the fill cells would cover them.
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
