! Bad case of the bench SVF player: an empty statement.
STATE RESET;
;
