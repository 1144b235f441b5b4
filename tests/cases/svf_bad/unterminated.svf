! Bad case of the bench SVF player: the last statement has no semicolon.
STATE RESET;
SDR 8 TDI (A5)
