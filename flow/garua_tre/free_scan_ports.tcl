# Free the scan ports for design repair

source $::env(GARUA_ROOT)/flow/common/free_scan_enable.tcl

# scan_mode and the chain inputs are constant in the functional SDC too, so
# repair_design would leave a 4.4 mm scan_mode net on one buffer. They are
# freed for this step only; scan_shift times them.
unset_case_analysis [get_ports {scan_mode scan_in*}]
