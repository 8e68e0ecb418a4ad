source $kit/rc/setRC.tcl

# vias
# each cut has the resistance of the kit's technology LEF, which sign-off extracts with; the
# platform's wire values give a tenth of it, and long nets that change layer often then read
# a nanosecond early
foreach {cut ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
}

# estimates from the extraction rules, where the layout tool has a command for it
if {[info exists ::env(ESTIMATES_HOOK)]} {
    source $::env(ESTIMATES_HOOK)
}
