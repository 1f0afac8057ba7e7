# SYNTHESIS
# The script reads its inputs from the environment that the Makefile exports.
SYNTH_RUN = gatesyn tools/synth.tcl

# LAYOUT
# The flow's stage scripts keep to OpenROAD commands; the layout tool runs each one and exits.
LAYOUT_RUN = laypnr -exit

# FOUR-STATE SIMULATION
# $(call FOURSTATE_SIM,TOP,FILES) compiles and runs at once; registers start unknown and the run
# exits 1 on $error.
FOURSTATE_SIM = poppy sim --top $(1) --seed 1 --threads $(THREADS) $(2)

# EQUIVALENCE
# tools/equiv.sh NETLIST WORK_DIR synthesizes again with stages, writes the reference and the job,
# and proves the netlist in functional mode.
EQUIV_RUN = bash tools/equiv.sh
