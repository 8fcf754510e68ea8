# Every bump removed but those of each rail's westernmost column
NR == FNR { if (!($1 in west) || $2 < west[$1]) west[$1] = $2; next }
$2 == west[$1]
