# The top's port delays are resolved over the whole unit, slices included, as
# the flat timing resolves them. Its database holds the slices as abstracts, so
# both levels are linked from their final netlists and parasitics instead.
source scripts/flat_open.tcl

write_sdc -digits 4 $::env(SDC_OUT)
