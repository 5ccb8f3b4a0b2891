# Wire estimates from the platform's correlation, sharpened by its extraction
# rules

# Vias keep the technology LEF's resistance (20 ohms on Via1 to Via4), where
# the platform sets a tenth of it. With the platform's, the tree was built
# for clock nets at a fifth of their extracted resistance, and sign-off found
# 181 ps of slew where the tree aimed under 125 ps.
set lef_cut_resistance {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set lef_cut_resistance [$layer getName] [$layer getResistance]
  }
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
dict for {name ohms} $lef_cut_resistance {
  [[[ord::get_db] getTech] findLayer $name] setResistance $ohms
}

set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
