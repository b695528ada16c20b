# Release 1.4's ECO stage sources this before its setup repair of the new cones. At laypnr's
# default weight of area against slack the repair stopped with the parser's new checks 49 ps
# short (RSZ-9933, "further steps gained less than they cost"). The cones are a few hundred
# cells, so area is cheap there.
set_opt_config -area_per_period 20
