# ============================================================================
# before_tie_fanout.tcl  Faster grade: the revision ties stay as synthesized
# ============================================================================

# Sourced by flow/floorplan.tcl ahead of the tie repair, which would give the
# reading gate a tie cell of its own and drop the pair. Each revision bit
# keeps its tie-high and tie-low cell, both kept from repair, as in release
# 1.1 (specification, section 15).
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {\.revision_bits\\?\[\d+\\?\]\.u_tie\.u_(high|low)$} [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr revision_ties
}
if {$revision_ties != 16} { error "revision ties: $revision_ties cells found, 16 expected" }
puts "revision ties kept: $revision_ties"
