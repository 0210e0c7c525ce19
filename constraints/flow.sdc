source constraints/func.sdc

# The flow times the functional mode with scan_en and test_mode left free. The
# resizer skips nets held by case analysis, so only then are both nets
# buffered and the shift paths repaired.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
