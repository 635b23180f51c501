# ============================================================================
# final.def  Layout stand-in that the sign-off report names
# ============================================================================

VERSION 5.8 ;
DESIGN zaratite ;
END DESIGN
