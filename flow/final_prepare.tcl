# Before the final report, run as PRE_FINAL_REPORT_TCL

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# The figures are those of the kit's extraction rules, as in flow/pdn.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
