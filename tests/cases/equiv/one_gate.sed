# One gate inverted

# Turn the first XOR2x2 into an XNOR2x2, which has the same pins
0,/^ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /
