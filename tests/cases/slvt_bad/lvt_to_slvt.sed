# Swap every LVT cell for its SLVT twin
s/^\( *[A-Za-z0-9_]*_ASAP7_75t_\)L /\1SL /
