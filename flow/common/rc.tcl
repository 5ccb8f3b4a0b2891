# Wire estimates from the platform's correlation, before extraction

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
