# estimates foretell the extraction of the routed wires, so that repairs before routing see the
# loads that sign-off will see
set_extraction_rules_file $kit/rc/IHP_rcx_patterns.rules
