source $::env(PROJECT_DIR)/constraints/func.sdc

# SCAN ENABLE
# The flow times scan_en as a core-clock input, so that its tree is built and
# the shift paths get hold repair. Sign-off holds it at 0 or 1 by mode, so it
# has no budget there. Its delay here is 0 to keep the tree of 12,800 loads
# from taking slack that functional paths need.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
