# RELEASE 1.7, THE TWO-PORT DERIVATIVE
# Release 1.4.1's function at the base grade's clocks on the frozen outline and pins, with the
# {max, sum} pairs in the two-port memory in place of the 128x64.
export MACRO_NAMES = fakeram_256x64 fakeregfile_64x64

# GDS MERGE
# The platform lets only the fakeram masters go without a GDS cell, by name.
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
