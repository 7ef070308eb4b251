# POST_GLOBAL_ROUTE_TCL: pin access from scratch, before the stage writes its database.
#
# Each pin access point lists the pins that use it. repair_timing, with global routing parasitics,
# updates pin access for each cell that it inserts or moves, and in one of two runs from one database
# and one script such a list came out with one more repeated entry, at seven threads and at one, and
# with the address space laid out the same in every session too (runs grt-twice and grt-aslr,
# runs/17_release_1_1.rst). Objects, guides and every preferred access point were equal. pin_access
# from scratch on either database wrote one database, the state in which detailed routing starts,
# so the stage ends with it and writes one database from one input.
log_cmd pin_access
