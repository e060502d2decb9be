# Turn the first XOR2 of the netlist into an XNOR2
# expect: ^rtl_synth: differs: [^ ]+$
0,/XOR2x2_ASAP7_75t_L /s//XNOR2x2_ASAP7_75t_L /
