# ============================================================================
# after_pins.tcl  Faster grade: the pins of release 1.1
# ============================================================================

# Sourced by flow/floorplan.tcl once the pins stand. The pin rows follow the
# constant banks, whose place follows the cell area, so this grade's rows
# came out up to 1.7 um off release 1.1's on the east edge. Both grades must
# fit the same slot on the chip, so every signal pin is moved onto its shape
# in the 1.1 abstract (FLOW_PIN_REFERENCE), on the same layer.
set pin_reference $::env(FLOW_PIN_REFERENCE)
set pin_file [open $pin_reference]
set pin_lines [split [read $pin_file] \n]
close $pin_file

set moved 0
set pin ""
set layer ""
foreach line $pin_lines {
    set words [string map {; ""} $line]
    switch -- [lindex $words 0] {
        PIN   { set pin [lindex $words 1]; set layer "" }
        USE   { if {[lindex $words 1] ni {SIGNAL CLOCK}} { set pin "" } }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin eq "" || $layer eq ""} continue
            lassign [lrange $words 1 4] x1 y1 x2 y2
            place_pin -pin_name $pin -layer $layer \
                -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] -force_to_die_boundary
            incr moved
            set pin ""
        }
    }
}
set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
}
if {$moved != $signal_pins} { error "pins: $moved placed from $pin_reference, $signal_pins signal pins in the design" }
puts $::report [format "\n%-32s %d" "pins placed as in release 1.1" $moved]

# ----------------------------------------------------------------------------
# Mouths of the store channels
# ----------------------------------------------------------------------------

# Every wire between a store's pin channel and the logic east of the stores
# turns round the store's corner at the channel's mouth. With the placer
# free to fill the mouth, this grade's last global route kept one track of
# overflow on Metal2 at the corner of store 3, whatever the layer cuts
# (runs/15_fast_pins.rst). The 20 um past the stores' east edge are
# kept free of placed logic over each channel's height, as soft blockages.
set mouth_width 20.0
set store_east [um [[[lindex $stores 0] getBBox] xMax]]
set channel_spans [list \
    [expr {[lindex $store_y 1] + $store_h}] [lindex $store_y 0] \
    [expr {[lindex $store_y 3] + $store_h}] [lindex $store_y 2] \
    $core_lly                               [lindex $store_y 4]]
foreach {low high} $channel_spans {
    set mouth [odb::dbBlockage_create $block [dbu $store_east] [dbu $low] \
        [dbu [expr {$store_east + $mouth_width}]] [dbu $high]]
    $mouth setSoft
    puts $::report [format "%-32s %.2f to %.2f um" "soft blockage, channel mouth" $low $high]
}
