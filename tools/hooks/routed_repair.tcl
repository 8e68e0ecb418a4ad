# setup, hold and limits on extracted wires; each round reroutes what it changed and is undone if
# it loses. The margins cover the slow corner's 12% more capacitance than the nominal extraction.
repair_routed_timing -rounds 3 -setup_margin 0.45 -hold_margin 0.05 -design_args {-slew_margin 15 -cap_margin 15}
