# The first two-input NAND of a netlist becomes an AND.
0,/NAND2x1_ASAP7_75t_L /s//AND2x2_ASAP7_75t_L /
