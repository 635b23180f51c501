# ============================================================================
# change_picture.tcl  Picture of the wiring that release 1.4 changed
# ============================================================================
#
# Runs in OpenROAD with QT_QPA_PLATFORM=offscreen. Environment: PICTURE_DEF,
# PICTURE_USED (the used spares), PICTURE_AREA (um) and PICTURE_PNG.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The used spares in one colour and every signal net on their pins in
# another
set channel [open $::env(PICTURE_USED)]
foreach line [split [read $channel] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set inst [$block findInst [lindex $line 0]]
    select -type Inst -name [$inst getName] -highlight 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { select -type Net -name [$net getName] -highlight 1 }
    }
}
close $channel

save_image -area $::env(PICTURE_AREA) -width 640 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
