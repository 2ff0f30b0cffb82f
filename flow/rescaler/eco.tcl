# edits made on the routed database by the eco stage, in order; each is a script under eco/
set eco_edits {}
