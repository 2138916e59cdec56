# Slow leaf clock buffer
# Swap the first leaf buffer of the lane's tree for the weakest buffer, which keeps its pins and wires.
0,/^ BUFx12f_ASAP7_75t_L clkbuf_5_/s// BUFx2_ASAP7_75t_R clkbuf_5_/
