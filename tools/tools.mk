# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl

# LAYOUT
PNR = laypnr -exit

# EQUIVALENCE
# Reference from the RTL, then the proof, as one script.
EQUIV = tools/equiv.sh

# LOG CHECKS
# Messages by which the layout tool tells of a constraint that matched nothing.
PNR_UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing|is dropped)

# LAYOUT OPTIONS
# Repair also buffers the nets of ports under case analysis, which gives the
# scan enable its tree.
export REPAIR_DESIGN_ARGS = -case_ports

# UNIT TESTBENCHES
# Compiles and runs a testbench in one call, in four states; exits 1 on an
# error or a failed assertion.
UNIT_SIM = poppy sim

# Random start: every variable of the named modules and of the modules below
# them, memories included, begins at a two-state value drawn from the seed.
# Arguments: seed, modules.
UNIT_RANDOM_START = --seed $(1) --two-state=random:$(1) $(foreach module,$(2),--two-state-module $(module))
