# ing_valid moved from the west edge to the east edge, at the same height
/^DIEAREA/ { east = $7 }
/^ *- ing_valid \+ NET / { moving = 1 }
moving && /\+ (FIXED|PLACED) \(/ { sub(/\( -?[0-9]+ /, "( " east " "); moving = 0 }
{ print }
