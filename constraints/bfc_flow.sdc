source constraints/bfc_func.sdc

# the flow leaves scan_en free so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# scan_en is held in func and has 6,000 ps in shift, so the flow times it from
# the clock edge rather than spend repair on the func input budget of a pin
# that never toggles in func
set_input_delay {*}$outside -max 0 [get_ports scan_en]
