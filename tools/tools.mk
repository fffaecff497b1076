# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl

# LAYOUT
PNR = laypnr -exit

# EQUIVALENCE
EQUIV = eqcheck
EQUIV_REFERENCE = gatesyn ref

# LOG CHECKS
# Messages by which the layout tool tells of a constraint that matched nothing.
PNR_UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing|is dropped)
