# Before placement repair

# Free the test controls for repair
# The functional case analysis makes scan_en and test_mode constants, and repair_design leaves a constant
# net alone, so the 7,700 scan enable pins and the test_mode pins across the die would stay on unbuffered
# nets. Lifting the case here lets repair buffer them, while timing in later stages keeps it.
unset_case_analysis [get_ports {scan_en test_mode}]
