# Wire estimates from the platform's correlation, sharpened by its extraction
# rules

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
