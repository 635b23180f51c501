# ============================================================================
# override.def  Misplaced hit pin and hit store of the compact derivative
# ============================================================================
# Laid over the derivative's routed DEF. hit2_valid moves up the west edge
# beside hit store 2, and hit store 3 is flipped to face north, out of its
# row's channel.

PINS 1 ;
    - hit2_valid + NET hit2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 800000 ) N ;
END PINS

COMPONENTS 1 ;
    - g_layer\[3\].u_hit_store.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 426450 688690 ) FS ;
END COMPONENTS
