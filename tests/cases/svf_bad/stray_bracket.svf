! Bad case of the bench SVF player: a closing bracket without an opening one.
STATE RESET;
SDR 8 TDI A5);
