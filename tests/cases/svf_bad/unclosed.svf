! Bad case of the bench SVF player: a bracketed value that is never closed.
STATE RESET;
SDR 8 TDI (A5
