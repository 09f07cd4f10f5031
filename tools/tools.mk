# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3)

# The speed grade at 833 ps has a script of its own, which also reads SLVT.
synthesize_1200 = gatesyn tools/synth_1200.tcl $(1) $(2) $(3)

# PLACE AND ROUTE
# The layout flow takes this as its OpenROAD executable.
OPENROAD_EXE := $(or $(shell command -v laypnr),laypnr)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR_RUN = $(OPENROAD_EXE) -no_init -exit -threads 4

# SIMULATOR
# $(call simulate,FILE_LIST,TOP) PLUSARGS..
# Modules that the list leaves out are looked for in rtl/, as the sign-off bench does.
SIM_VERSION := $(shell poppy --version 2>/dev/null)
simulate = poppy sim --threads 4 -f $(1) -y rtl +libext+.sv --timescale 1ns/1ps --top $(2) --seed 1

# $(call simulate_netlist,FILE_LIST,TOP) PLUSARGS..
# A gate-level netlist with the kit's cell models, four-state from X, with their timing blocks off.
simulate_netlist = poppy sim --threads 3 --build-threads 3 -f $(1) --timescale 1ns/1ps -nospecify --top $(2) --seed 1

# EQUIVALENCE
# $(call prove_equal,WORK_DIR,NETLIST,SYNTH_STAGES,RTL_FILES)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
prove_equal = tclsh tools/equiv.tcl $(1) $(2) $(3) $(4)

.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
