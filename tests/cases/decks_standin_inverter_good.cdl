* Stand-in LVS test: the kit's inverter wired to the top's ports
.SUBCKT decks_standin_inverter A Y VDD VSS
X0 Y A VDD VSS sg13g2_inv_1
.ENDS
