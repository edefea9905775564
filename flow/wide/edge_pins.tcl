# Edge pins
# The pins stand fixed where the compact derivative's final layout has them (flow/wide/pins.tcl), so the
# second placement next to the logic is left out.
