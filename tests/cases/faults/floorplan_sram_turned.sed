# The first ring SRAM of the lane turned a quarter (R90, W in DEF).
0,/ fakeram_256x64 + \(FIXED\|PLACED\) /s/\( fakeram_256x64 + [A-Z]* ( -*[0-9]* -*[0-9]* )\) [NSEWF]* ;/\1 W ;/
