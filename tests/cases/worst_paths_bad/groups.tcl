# ============================================================================
# groups.tcl  Timing group with a misspelt register name
# ============================================================================

fit_round {
    title "Fit lane rounding"
    filters {
        {{-from registers u_fitter.lanes*.lane_unit.accumlator*} {-to registers u_fitter.lanes*.lane_unit.result*}}
    }
}
