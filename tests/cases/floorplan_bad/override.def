# ============================================================================
# override.def  Misplaced hit pin and hit store for the floorplan check
# ============================================================================
# Laid over a placed DEF of the block. hit0_valid moves to the east edge and
# hit store 0, at the north edge, is flipped so that its pins face the die
# edge instead of its channel.

PINS 1 ;
    - hit0_valid + NET hit0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2220120 700000 ) W ;
END PINS

COMPONENTS 1 ;
    - g_layer\[0\].u_hit_store.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 3840 1254430 ) FS ;
END COMPONENTS
