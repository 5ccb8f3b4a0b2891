* Stand-in LVS test: the inverter's input and output swapped at the top's ports
.SUBCKT decks_standin_inverter A Y VDD VSS
X0 A Y VDD VSS sg13g2_inv_1
.ENDS
