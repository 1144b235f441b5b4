! Bad case of the bench SVF player: comments only, no statement.
// nothing else
