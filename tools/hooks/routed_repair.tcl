# setup, hold and limits on extracted wires; each round reroutes what it changed and is undone if
# it loses
repair_routed_timing -rounds 3 -hold_margin 0.05 -design_args {-slew_margin 10 -cap_margin 10}
