# ============================================================================
# reference_db.tcl  Release 1.1 layout as a database for the pin order check
# ============================================================================

# Sign-off's OpenROAD reads no database that the layout tool writes (its
# schema is newer), so the 1.1 final DEF is read here with the 512x32
# masters that it places and written again.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(REFERENCE_DEF)
write_db $::env(REFERENCE_DB)
