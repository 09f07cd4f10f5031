SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/speed_grade.mk

# DESIGN
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call design_list,["files"])
BENCH_FILES := $(call design_list,["bench"]["files"])
FUNC_SDC := $(call design_list,["flow"]["sdc"][:1])
SHIFT_SDC := constraints/fru_shift.sdc
FLOW_SDC := constraints/fru_flow.sdc
MODEL_FILES := $(wildcard models/*.v)
FLOW_FILES := $(shell find flow -type f -not -name 'handoff*' 2>/dev/null | sort) scripts/report_clock.tcl scripts/report_vt.tcl

# BUILD FOLDERS
BUILD := build/fru
SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fru/base
PLACED_DEF := $(FLOW_RESULTS)/3_place.odb.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.odb.v
FINAL_DIR := $(BUILD)/final

# The flow takes the synthesized netlist as it is. Its own synthesis outputs are marked old,
# so that it never tries to remake them. It runs as one job even under make -j, because its
# rules make some files as side effects of others. The platform sets DONT_USE_CELLS after the design's
# settings, so the list that keeps out DFFHQx4 (no scan twin) is given here.
FLOW_CORES ?= 6
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk DESIGN_NICKNAME=fru FLOW_VARIANT=base WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(SYNTH_DIR)/fru.v \
  DONT_USE_CELLS='$(DONT_USE)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

SIGNOFF = signoff run signoff/fru.toml -j 4
SIGNOFF_ARGS ?=

.PHONY: signoff_2k handoff_2k update_handoff_2k picture_2k drop_map_2k vt_mix_2k capacity_r11 src_2k sim_2k function_2k synth_2k south_edge_2k floorplan_2k place_2k grt_2k final_2k arcs_1200 arrival_1200 swap_check_1200 check_r12 drop_map_compact south_edge floorplan_compact place_compact grt_compact final_compact signoff_compact handoff_compact update_handoff_compact picture_compact vt_mix_compact drop_map_1200 picture_1200 vt_mix_1200 leakage_1200 budget_1200 sim_1200 synth_1200 place_1200 final_1200 signoff_1200 handoff_1200 update_handoff_1200 eco_src eco_sim eco_synth eco_layout eco_signoff eco_paths eco_cases all sim model synth floorplan place equiv early throughput ci signoff final handoff update_handoff scan picture vt_mix drop_map clean FORCE
all: place

# CONTENT STAMPS
# A stamp holds the hashes of its inputs and is rewritten only when they change, so a stage is
# redone when its inputs' content changes and not when their dates do.
define content_stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# SIMULATION
# $(call bench_runs,DESIGN_FILE,OUT_DIR,FILES[,PERIOD_NS]): every run of a design file's bench
define bench_runs
	@mkdir -p $(2)
	printf '%s\n' $(3) > $(2)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) \
	  | while read -r run; do \
	      name=$$(echo "$$run" | tr -cs 'a-zA-Z0-9' '_'); \
	      echo "sim $$run"; \
	      $(call simulate,$(2)/files.f,fru_tb) $$run +period_ns=$(or $(4),0.943) > $(2)/$$name.log 2>&1 \
	        || { tail -20 $(2)/$$name.log; exit 1; }; \
	      tail -1 $(2)/$$name.log | grep -qx 'BENCH PASS' || { tail -20 $(2)/$$name.log; exit 1; }; \
	    done
endef

sim: $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES)
	$(call bench_runs,design.json,build/sim,$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES))

model:
	$(MAKE) -C model

# SYNTHESIS
$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha,design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))

$(SYNTH_DIR)/fru.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	sed -n '2,6p' $(SYNTH_DIR)/results.txt
	cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_DIR)/fru.v

# FLOOR PLAN AND PLACEMENT
# A change of the netlist, the constraints or the flow's settings starts the flow afresh.
$(eval $(call content_stamp,$(BUILD)/flow.sha,$(SYNTH_DIR)/fru.v $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SDC) $(FLOW_FILES),$(PNR_VERSION) $(DONT_USE)))

$(FLOW_RESULTS)/2_floorplan.odb: $(BUILD)/flow.sha
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/fru.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW) place

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_RESULTS)/3_place.odb
	$(FLOW) 3_place.odb.def 3_place.odb.v

# The placed design must have every endpoint constrained, every constraint matched,
# every macro legal and every supply pin connected, in both modes.
$(eval $(call content_stamp,$(BUILD)/place_checks.sha,$(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) .ci/flow_checks.tcl,))

$(BUILD)/place.pass: $(BUILD)/place_checks.sha
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb MODE_SDC=$$sdc \
	    $(PNR_RUN) -log $(BUILD)/flow_checks_$$(basename $$sdc .sdc).log .ci/flow_checks.tcl; \
	done
	touch $@

place: $(BUILD)/place.pass

# EQUIVALENCE
$(eval $(call content_stamp,$(BUILD)/equiv.sha,$(PLACED_NETLIST) $(RTL_FILES) tools/equiv.tcl tools/tools.mk,$(EQUIV_VERSION)))

$(BUILD)/equiv.pass: $(BUILD)/equiv.sha
	$(call prove_equal,$(BUILD)/equiv,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES))
	touch $@

equiv: $(BUILD)/equiv.pass

# EARLY SIGN-OFF
$(eval $(call content_stamp,$(BUILD)/early.sha,$(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) design.json signoff/fru.toml signoff/fru.limits.toml,))

$(BUILD)/early.pass: $(BUILD)/early.sha
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/early
	touch $@

early: $(BUILD)/early.pass

# THROUGHPUT
# The sign-off bench cannot override parameters, so each entry count gets a copy of the RTL
# whose top default is changed.
THROUGHPUT_ENTRIES := 8 24
THROUGHPUT_MIN := 1200

build/throughput/acc%/figure.txt: $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp rtl/*.sv $(@D)/rtl/
	sed -E -i 's/(parameter\s+int\s+ACC_ENTRIES\s*=\s*)[0-9]+/\1$*/' $(@D)/rtl/fru.sv
	grep -Eq 'parameter\s+int\s+ACC_ENTRIES\s*=\s*$*\b' $(@D)/rtl/fru.sv
	printf '%s\n' $(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) $(MODEL_FILES) $(BENCH_FILES) > $(@D)/files.f
	$(call simulate,$(@D)/files.f,fru_tb) +test=workload +period_ns=0.943 > $(@D)/run.log 2>&1 \
	  || { tail -20 $(@D)/run.log; exit 1; }
	tail -1 $(@D)/run.log | grep -qx 'BENCH PASS'
	if grep -q 'BENCH FAIL' $(@D)/run.log; then exit 1; fi
	sed -nE 's/^FIGURE partials_per_kcycle ([0-9]+)$$/\1/p' $(@D)/run.log > $@.new
	test $$(wc -l < $@.new) -eq 1
	echo "ACC_ENTRIES $*: $$(cat $@.new) partials per 1000 cycles"
	test $$(cat $@.new) -ge $(THROUGHPUT_MIN)
	mv $@.new $@

throughput: $(foreach entries,$(THROUGHPUT_ENTRIES),build/throughput/acc$(entries)/figure.txt)

# ECO 1
# A metal-only fix of the released layout F4, for router buffers of up to 511 flits. The RTL and
# bench changes are patches in eco/, applied to a copy of the sources under build/eco1/src, which
# eco/design.json lists. The frozen design's sources and flow settings stay as they are, so that
# the targets above still rebuild F4.
ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))$(1)))')
ECO_RTL_FILES := $(call eco_list,["files"])
ECO_BENCH_FILES := $(call eco_list,["bench"]["files"])
ECO_SYNTH_DIR := $(ECO_BUILD)/synth

# PATCHED SOURCES
# A patch must apply exactly, without fuzz, or the copy is not made.
$(eval $(call content_stamp,$(ECO_BUILD)/src.sha,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES),))

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -d $(ECO_SRC) -p1 -F0 -N --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_SRC)/applied ;

eco_src: $(ECO_SRC)/applied

eco_sim: $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(MODEL_FILES)
	$(call bench_runs,$(ECO_DESIGN),$(ECO_BUILD)/sim,$(ECO_RTL_FILES) $(MODEL_FILES) $(ECO_BENCH_FILES))

# PATCHED NETLIST
# The patched RTL through the frozen synthesis script. Sign-off proves the fixed layout equal to it.
$(eval $(call content_stamp,$(ECO_SYNTH_DIR)/inputs.sha,$(ECO_DESIGN) $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))

$(ECO_SYNTH_DIR)/fru.v: $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(call synthesize,$(ECO_SYNTH_DIR),$(FUNC_SDC),$(ECO_RTL_FILES)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	sed -n '2,6p' $(ECO_SYNTH_DIR)/results.txt

eco_synth: $(ECO_SYNTH_DIR)/fru.v

# FIXED LAYOUT
# eco/eco1.tcl edits a copy of F4's routed database and reroutes the touched nets into
# 6_1_fill.odb of the flow variant eco1. The flow's own final report and GDS merge then run on it,
# with a report hook that marks the used spares in the spare list.
ECO_FLOW_WORK := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW_WORK)/results/asap7/fru/eco1
ECO_FINAL := $(ECO_BUILD)/final
FLOW_ECO = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk DESIGN_NICKNAME=fru FLOW_VARIANT=eco1 WORK_HOME=$(ECO_FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(ECO_SYNTH_DIR)/fru.v \
  DONT_USE_CELLS='$(DONT_USE)' POST_FINAL_REPORT_TCL=$(CURDIR)/eco/eco1_report.tcl
ECO_START_FILES := $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.sdc spare_cells.txt scan_chains_cts.txt)

$(eval $(call content_stamp,$(ECO_BUILD)/layout.sha,$(ECO_START_FILES) eco/eco1.tcl eco/eco1_report.tcl,$(PNR_VERSION)))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/layout.sha
	rm -rf $(ECO_FLOW_WORK) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_START=$(abspath $(FLOW_RESULTS)/6_final.odb) ECO_SPARE_LIST=$(abspath $(FLOW_RESULTS)/spare_cells.txt) \
	  ECO_CHAINS=$(abspath $(FLOW_RESULTS)/scan_chains_cts.txt) \
	  $(FLOW_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1 > $(ECO_BUILD)/eco1.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco1.log; exit 1; }
	test -s $@ || { tail -20 $(ECO_BUILD)/eco1.log; exit 1; }
	grep '^eco1: .*spares used' $(ECO_BUILD)/eco1.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_ECO) do-6_report > $(ECO_BUILD)/report.log 2>&1 || { tail -20 $(ECO_BUILD)/report.log; exit 1; }
	test -s $@ || { tail -20 $(ECO_BUILD)/report.log; exit 1; }

$(ECO_FINAL)/fru.def $(ECO_FINAL)/fru.gds &: $(ECO_RESULTS)/6_final.odb
	$(FLOW_ECO) do-gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/fru.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/fru.gds

eco_layout: $(ECO_FINAL)/fru.def $(ECO_FINAL)/fru.gds

# Worst setup and hold through every pin that ECO 1 rewired, before (F4) and after, at each corner
# and in each mode, with the flow's own extraction.
PATH_CORNERS := SS TT FF
PATH_MODES := fru_func fru_shift

define eco_paths
	for corner in $(PATH_CORNERS); do \
	  for mode in $(PATH_MODES); do \
	    PATHS_CORNER=$$corner PATHS_SDC=$(CURDIR)/constraints/$$mode.sdc PATHS_PINS=$(CURDIR)/$(ECO_RESULTS)/eco1_path_pins.txt \
	      PATHS_OUT=$(CURDIR)/$(2).$$corner.$$mode $(1) run RUN_SCRIPT=$(CURDIR)/scripts/eco_paths.tcl \
	      RUN_LOG_NAME_STEM=eco_paths_$${corner}_$$mode > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; \
	  done; \
	done
	cat $(2).*.fru_* > $(2)
endef

$(ECO_BUILD)/paths/before.txt $(ECO_BUILD)/paths/after.txt &: $(ECO_RESULTS)/6_final.odb scripts/eco_paths.tcl
	mkdir -p $(ECO_BUILD)/paths
	$(call eco_paths,$(FLOW),$(ECO_BUILD)/paths/before.txt)
	$(call eco_paths,$(FLOW_ECO),$(ECO_BUILD)/paths/after.txt)

eco_paths: $(ECO_BUILD)/paths/before.txt $(ECO_BUILD)/paths/after.txt
	join -j1 <(awk '{print $$1"|"$$2"|"$$3, $$4, $$5}' $(ECO_BUILD)/paths/before.txt | sort) \
	  <(awk '{print $$1"|"$$2"|"$$3, $$4, $$5}' $(ECO_BUILD)/paths/after.txt | sort) | tr '|' ' ' \
	  > $(ECO_BUILD)/paths/table.txt
	cat $(ECO_BUILD)/paths/table.txt

# SPEED GRADE AT 1.2 GHZ
# Release 1.1's function laid out again for 833 ps, in the same outline and pins. It builds from
# the patched sources that eco/design.json lists, with its own constraints, synthesis script and
# flow settings, in a build folder of its own. Release 1.4's settings (fru_1200/power/) are the
# default. SPEED_GRADE_RELEASE=1.2 builds release 1.2's layout from its kept settings
# (fru_1200/config.mk) into another folder, since the stamps do not hash this choice.
SPEED_GRADE_RELEASE ?= 1.4
ifeq ($(SPEED_GRADE_RELEASE),1.4)
G_BUILD := build/fru_1200
G_CONFIG := fru_1200/power/config.mk
G_FLOW_FILES := fru_1200/scan_swap.tcl $(sort $(wildcard fru_1200/power/*.mk fru_1200/power/*.tcl)) tools/route_hold_1200.tcl
G_SYNTHESIZE := synthesize_1200_power
G_SYNTH_FILES := tools/synth_1200_power.tcl tools/synth_1200.tcl tools/speed_grade.mk
# Delay cells are free for hold repair. Every other cell of the block's list stays barred.
G_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
else ifeq ($(SPEED_GRADE_RELEASE),1.2)
G_BUILD := build/fru_1200_r12
G_CONFIG := fru_1200/config.mk
G_FLOW_FILES := $(sort $(wildcard fru_1200/*.mk fru_1200/*.tcl))
G_SYNTHESIZE := synthesize_1200
G_SYNTH_FILES := tools/synth_1200.tcl
G_DONT_USE := $(DONT_USE)
else
$(error SPEED_GRADE_RELEASE is 1.4 or 1.2, not $(SPEED_GRADE_RELEASE))
endif
G_DESIGN := fru_1200/design.json
G_COMMITTED := handoff/fru_1200
g_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G_DESIGN)"))$(1)))')
G_RTL_FILES := $(call g_list,["files"])
G_BENCH_FILES := $(call g_list,["bench"]["files"])
G_FUNC_SDC := constraints/fru_1200_func.sdc
G_SHIFT_SDC := constraints/fru_1200_shift.sdc
G_SYNTH_DIR := $(G_BUILD)/synth
G_FLOW_WORK := $(G_BUILD)/flow
G_RESULTS := $(G_FLOW_WORK)/results/asap7/fru/base
G_PLACED_DEF := $(G_RESULTS)/3_place.odb.def
G_PLACED_NETLIST := $(G_RESULTS)/3_place.odb.v
G_FINAL := $(G_BUILD)/final
FLOW_1200 = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(G_CONFIG) DESIGN_NICKNAME=fru FLOW_VARIANT=base WORK_HOME=$(G_FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(G_SYNTH_DIR)/fru.v \
  DONT_USE_CELLS='$(G_DONT_USE)' \
  -o $(G_RESULTS)/1_2_yosys.v -o $(G_RESULTS)/1_2_yosys.sdc
SIGNOFF_1200 = signoff run signoff/fru_1200.toml -j 4
SIGNOFF_1200_ARGS ?=

sim_1200: $(G_RTL_FILES) $(G_BENCH_FILES) $(MODEL_FILES)
	$(call bench_runs,$(G_DESIGN),$(G_BUILD)/sim,$(G_RTL_FILES) $(MODEL_FILES) $(G_BENCH_FILES),0.833)

# TIMING BY ENDPOINT CLASS
# $(call timing_classes,FLOW,DB,PARASITICS,PROPAGATED,SDC,OUT): the worst path of every endpoint
# with up to 200 ps of slack at SS, grouped by class (scripts/timing_classes.tcl). PARASITICS is a
# SPEF file, placement or global_routing.
define timing_classes
	mkdir -p $(dir $(6))
	CLASSES_DB=$(abspath $(2)) CLASSES_PARASITICS=$(if $(filter placement global_routing,$(3)),$(3),$(abspath $(3))) \
	  CLASSES_PROPAGATED=$(4) CLASSES_SDC=$(abspath $(5)) CLASSES_SLACK_MAX=200 CLASSES_OUT=$(abspath $(6)) \
	  $(1) run RUN_SCRIPT=$(CURDIR)/scripts/timing_classes.tcl RUN_LOG_NAME_STEM=timing_classes \
	  > $(6).log 2>&1 || { tail -20 $(6).log; exit 1; }
	cat $(6)
endef

# The budget of the speed grade: F4's routed layout, with its extracted parasitics, timed at 833 ps.
$(G_BUILD)/budget/f4_833.txt: $(FLOW_RESULTS)/6_final.odb $(G_FUNC_SDC) scripts/timing_classes.tcl
	$(call timing_classes,$(FLOW),$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,1,$(G_FUNC_SDC),$@)

budget_1200: $(G_BUILD)/budget/f4_833.txt

# SYNTHESIS AT 833 PS
$(eval $(call content_stamp,$(G_SYNTH_DIR)/inputs.sha,$(G_DESIGN) $(G_RTL_FILES) $(G_FUNC_SDC) $(G_SYNTH_FILES) tools/tools.mk,$(SYNTH_VERSION)))

$(G_SYNTH_DIR)/fru.v: $(G_SYNTH_DIR)/inputs.sha
	rm -rf $(G_SYNTH_DIR)/stages
	$(call $(G_SYNTHESIZE),$(G_SYNTH_DIR),$(G_FUNC_SDC),$(G_RTL_FILES)) > $(G_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(G_SYNTH_DIR)/synth.log; exit 1; }
	sed -n '2,6p' $(G_SYNTH_DIR)/results.txt

synth_1200: $(G_SYNTH_DIR)/fru.v

# FLOOR PLAN AND PLACEMENT AT 833 PS
$(eval $(call content_stamp,$(G_BUILD)/flow.sha,$(G_SYNTH_DIR)/fru.v $(G_FUNC_SDC) $(G_SHIFT_SDC) $(FLOW_SDC) $(FLOW_FILES) $(G_FLOW_FILES),$(PNR_VERSION) $(G_DONT_USE)))

$(G_RESULTS)/2_floorplan.odb: $(G_BUILD)/flow.sha
	rm -rf $(G_FLOW_WORK)
	mkdir -p $(G_RESULTS)
	cp $(G_SYNTH_DIR)/fru.v $(G_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(G_RESULTS)/1_2_yosys.sdc
	$(FLOW_1200) floorplan

$(G_RESULTS)/3_place.odb: $(G_RESULTS)/2_floorplan.odb
	$(FLOW_1200) place

$(G_PLACED_DEF) $(G_PLACED_NETLIST) &: $(G_RESULTS)/3_place.odb
	$(FLOW_1200) 3_place.odb.def 3_place.odb.v

$(eval $(call content_stamp,$(G_BUILD)/place_checks.sha,$(G_PLACED_DEF) $(G_FUNC_SDC) $(G_SHIFT_SDC) .ci/flow_checks.tcl,))

$(G_BUILD)/place.pass: $(G_BUILD)/place_checks.sha
	for sdc in $(G_FUNC_SDC) $(G_SHIFT_SDC); do \
	  PLACED_ODB=$(G_RESULTS)/3_place.odb MODE_SDC=$$sdc \
	    $(PNR_RUN) -log $(G_BUILD)/flow_checks_$$(basename $$sdc .sdc).log .ci/flow_checks.tcl; \
	done
	touch $@

place_1200: $(G_BUILD)/place.pass

$(eval $(call content_stamp,$(G_BUILD)/equiv.sha,$(G_PLACED_NETLIST) $(G_RTL_FILES) tools/equiv.tcl tools/tools.mk,$(EQUIV_VERSION)))

$(G_BUILD)/equiv.pass: $(G_BUILD)/equiv.sha
	$(call prove_equal,$(G_BUILD)/equiv,$(G_PLACED_NETLIST),$(G_SYNTH_DIR)/stages,$(G_RTL_FILES))
	touch $@

$(eval $(call content_stamp,$(G_BUILD)/early.sha,$(G_PLACED_DEF) $(G_FUNC_SDC) $(G_SHIFT_SDC) $(G_DESIGN) signoff/fru_1200.toml signoff/fru_1200.limits.toml,))

$(G_BUILD)/early.pass: $(G_BUILD)/early.sha
	$(SIGNOFF_1200) --early $(G_PLACED_DEF) --out $(G_BUILD)/early
	touch $@

$(eval $(call content_stamp,$(G_BUILD)/floorplan_check.sha,$(G_PLACED_DEF) $(FLOORPLAN_CHECK) $(FLOW_FILES) $(G_FLOW_FILES),))

$(G_BUILD)/floorplan_check.pass: $(G_BUILD)/floorplan_check.sha
	SPARE_LIST=none $(FLOW_1200) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	touch $@

$(eval $(call content_stamp,$(G_BUILD)/function.sha,$(ECO_PATCHES) $(G_DESIGN) $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) signoff/fru_1200.toml signoff/fru_1200.limits.toml,))

$(G_BUILD)/function.pass: $(G_BUILD)/function.sha $(ECO_SRC)/applied
	$(SIGNOFF_1200) --only lock,design,bench --out $(G_BUILD)/function
	touch $@

# ROUTED LAYOUT AT 833 PS
$(G_RESULTS)/6_final.odb: $(G_RESULTS)/3_place.odb
	$(FLOW_1200) finish

$(G_FINAL)/fru.def $(G_FINAL)/fru.gds &: $(G_RESULTS)/6_final.odb
	mkdir -p $(G_FINAL)
	cp $(G_RESULTS)/6_final.def $(G_FINAL)/fru.def
	cp $(G_RESULTS)/6_final.gds $(G_FINAL)/fru.gds

final_1200: $(G_FINAL)/fru.def $(G_FINAL)/fru.gds

# COMPACT DERIVATIVE
# Release 1.1's function laid out again at 943 ps in the narrower site (205.2 x 112.32 um), with
# the same pins in the same order along a shorter south edge. It takes ECO 1's netlist of the
# patched sources, and its own floorplan settings and scripts (fru_compact/config.mk, which
# includes the block's), in a build folder of its own.
C_BUILD := build/fru_compact
C_DESIGN := fru_compact/design.json
C_FLOW_FILES := $(sort $(wildcard fru_compact/*.mk fru_compact/*.tcl fru_compact/*.txt))
C_FLOW_WORK := $(C_BUILD)/flow
C_RESULTS := $(C_FLOW_WORK)/results/asap7/fru/base
C_PLACED_DEF := $(C_RESULTS)/3_place.odb.def
C_PLACED_NETLIST := $(C_RESULTS)/3_place.odb.v
C_FINAL := $(C_BUILD)/final
C_EDGE := fru_compact/south_edge.txt
FLOW_COMPACT = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=fru_compact/config.mk DESIGN_NICKNAME=fru FLOW_VARIANT=base WORK_HOME=$(C_FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(ECO_SYNTH_DIR)/fru.v \
  DONT_USE_CELLS='$(DONT_USE)' \
  -o $(C_RESULTS)/1_2_yosys.v -o $(C_RESULTS)/1_2_yosys.sdc
SIGNOFF_COMPACT = signoff run signoff/fru_compact.toml -j 4
SIGNOFF_COMPACT_ARGS ?=

# The edge table is generated from the pin order, and must be what its generator gives.
$(C_BUILD)/south_edge.pass: $(C_EDGE) flow/fru.pin_order scripts/south_edge.py
	mkdir -p $(@D)
	python3 scripts/south_edge.py flow/fru.pin_order 102.6 0.25 > $(@D)/south_edge.txt
	diff $(@D)/south_edge.txt $(C_EDGE)
	touch $@

south_edge: $(C_BUILD)/south_edge.pass

# FLOOR PLAN AND PLACEMENT IN THE COMPACT SITE
$(eval $(call content_stamp,$(C_BUILD)/flow.sha,$(ECO_SYNTH_DIR)/fru.v $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SDC) $(FLOW_FILES) $(C_FLOW_FILES),$(PNR_VERSION) $(DONT_USE)))

$(C_RESULTS)/2_floorplan.odb: $(C_BUILD)/flow.sha
	rm -rf $(C_FLOW_WORK)
	mkdir -p $(C_RESULTS)
	cp $(ECO_SYNTH_DIR)/fru.v $(C_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(C_RESULTS)/1_2_yosys.sdc
	$(FLOW_COMPACT) floorplan

floorplan_compact: $(C_RESULTS)/2_floorplan.odb

$(C_RESULTS)/3_place.odb: $(C_RESULTS)/2_floorplan.odb
	$(FLOW_COMPACT) place

$(C_PLACED_DEF) $(C_PLACED_NETLIST) &: $(C_RESULTS)/3_place.odb
	$(FLOW_COMPACT) 3_place.odb.def 3_place.odb.v

$(eval $(call content_stamp,$(C_BUILD)/place_checks.sha,$(C_PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) .ci/flow_checks.tcl,))

$(C_BUILD)/place.pass: $(C_BUILD)/place_checks.sha
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  PLACED_ODB=$(C_RESULTS)/3_place.odb MODE_SDC=$$sdc \
	    $(PNR_RUN) -log $(C_BUILD)/flow_checks_$$(basename $$sdc .sdc).log .ci/flow_checks.tcl; \
	done
	touch $@

place_compact: $(C_BUILD)/place.pass

$(eval $(call content_stamp,$(C_BUILD)/equiv.sha,$(C_PLACED_NETLIST) $(ECO_RTL_FILES) tools/equiv.tcl tools/tools.mk,$(EQUIV_VERSION)))

$(C_BUILD)/equiv.pass: $(C_BUILD)/equiv.sha
	$(call prove_equal,$(C_BUILD)/equiv,$(C_PLACED_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES))
	touch $@

$(eval $(call content_stamp,$(C_BUILD)/early.sha,$(C_PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(C_DESIGN) signoff/fru_compact.toml signoff/fru_compact.limits.toml,))

$(C_BUILD)/early.pass: $(C_BUILD)/early.sha $(ECO_SRC)/applied
	$(SIGNOFF_COMPACT) --early $(C_PLACED_DEF) --out $(C_BUILD)/early
	touch $@

$(eval $(call content_stamp,$(C_BUILD)/floorplan_check.sha,$(C_PLACED_DEF) scripts/check_floorplan.tcl $(FLOW_FILES) $(C_FLOW_FILES),))

$(C_BUILD)/floorplan_check.pass: $(C_BUILD)/floorplan_check.sha
	SPARE_LIST=none $(FLOW_COMPACT) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	touch $@

$(eval $(call content_stamp,$(C_BUILD)/function.sha,$(ECO_PATCHES) $(C_DESIGN) $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) signoff/fru_compact.toml signoff/fru_compact.limits.toml,))

$(C_BUILD)/function.pass: $(C_BUILD)/function.sha $(ECO_SRC)/applied
	$(SIGNOFF_COMPACT) --only lock,design,bench --out $(C_BUILD)/function
	touch $@

# Fill of each zone at placement and after global routing.
$(C_BUILD)/zones.txt: $(C_PLACED_DEF) scripts/zone_fill.py
	python3 scripts/zone_fill.py $(C_PLACED_DEF) "compact, placed" > $@
	cat $@

# GLOBAL ROUTE IN THE COMPACT SITE
# A layout is judged here, before detailed routing: the fill of each zone, the congestion and the
# worst paths by endpoint class (scripts/timing_classes.tcl), beside F4's at the same stage.
$(C_RESULTS)/5_1_grt.odb: $(C_RESULTS)/3_place.odb
	$(FLOW_COMPACT) grt

$(C_BUILD)/judge/classes.txt: $(C_RESULTS)/5_1_grt.odb scripts/timing_classes.tcl
	$(call timing_classes,$(FLOW_COMPACT),$(C_RESULTS)/5_1_grt.odb,global_routing,1,$(FUNC_SDC),$@)

$(C_BUILD)/judge/f4_classes.txt: $(FLOW_RESULTS)/5_1_grt.odb scripts/timing_classes.tcl
	$(call timing_classes,$(FLOW),$(FLOW_RESULTS)/5_1_grt.odb,global_routing,1,$(FUNC_SDC),$@)

# Static drop on the placed database, beside F4's by the same estimate (scripts/ir_estimate.tcl).
define ir_estimate
	mkdir -p $(dir $(3))
	ESTIMATE_DB=$(abspath $(2)) ESTIMATE_SDC=$(abspath $(FUNC_SDC)) ESTIMATE_OUT=$(abspath $(3)) \
	  $(1) run RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	grep '^ir_estimate:' $(3)
endef

$(C_BUILD)/judge/ir_compact.txt: $(C_RESULTS)/3_place.odb scripts/ir_estimate.tcl
	$(call ir_estimate,$(FLOW_COMPACT),$<,$@)

$(C_BUILD)/judge/ir_f4.txt: $(FLOW_RESULTS)/3_place.odb scripts/ir_estimate.tcl
	$(call ir_estimate,$(FLOW),$<,$@)

grt_compact: $(C_BUILD)/judge/classes.txt $(C_BUILD)/judge/f4_classes.txt $(C_BUILD)/zones.txt \
  $(C_BUILD)/judge/ir_compact.txt $(C_BUILD)/judge/ir_f4.txt

# ROUTED LAYOUT IN THE COMPACT SITE
$(C_RESULTS)/6_final.odb: $(C_RESULTS)/3_place.odb
	$(FLOW_COMPACT) finish

$(C_FINAL)/fru.def $(C_FINAL)/fru.gds &: $(C_RESULTS)/6_final.odb
	mkdir -p $(C_FINAL)
	cp $(C_RESULTS)/6_final.def $(C_FINAL)/fru.def
	cp $(C_RESULTS)/6_final.gds $(C_FINAL)/fru.gds

final_compact: $(C_FINAL)/fru.def $(C_FINAL)/fru.gds

# WIDE-WINDOW DERIVATIVE
# Release 1.1's function with a window of 2,048 slots in eight window SRAMs, laid out at 943 ps in
# the wider site (321.408 x 112.32 um). Its sources are release 1.1's patched sources with the
# patches in fru_2k/ on top, in a copy under build/fru_2k/src, and it has its own synthesis, flow
# settings (fru_2k/config.mk, which includes the block's), build folder and views.
K_BUILD := build/fru_2k
K_SRC := $(K_BUILD)/src
K_DESIGN := fru_2k/design.json
K_PATCHES := $(sort $(wildcard fru_2k/*.patch))
k_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(K_DESIGN)"))$(1)))')
K_RTL_FILES := $(call k_list,["files"])
K_BENCH_FILES := $(call k_list,["bench"]["files"])
K_SYNTH_DIR := $(K_BUILD)/synth
SIGNOFF_2K = signoff run signoff/fru_2k.toml -j 4
SIGNOFF_2K_ARGS ?=

# PATCHED SOURCES
$(eval $(call content_stamp,$(K_BUILD)/src.sha,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(K_PATCHES),))

$(K_SRC)/applied: $(K_BUILD)/src.sha $(ECO_SRC)/applied
	rm -rf $(K_SRC)
	mkdir -p $(K_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(K_SRC)/
	for patch in $(K_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -d $(K_SRC) -p1 -F0 -N --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(K_RTL_FILES) $(K_BENCH_FILES): $(K_SRC)/applied ;

src_2k: $(K_SRC)/applied

sim_2k: $(K_RTL_FILES) $(K_BENCH_FILES) $(MODEL_FILES)
	$(call bench_runs,$(K_DESIGN),$(K_BUILD)/sim,$(K_RTL_FILES) $(MODEL_FILES) $(K_BENCH_FILES))

# RELEASE 1.1 UNDER THE CAPACITY PHASE
# The derivative's collide run against release 1.1's RTL, with the bench's window set to 1.1's
# 1,024 slots and hash, gives the figure that the derivative's capacity is compared with. It is
# not part of sign-off.
K_R11 := $(K_BUILD)/capacity_r11

$(K_BUILD)/capacity_r11.txt: $(ECO_RTL_FILES) $(MODEL_FILES) $(K_BENCH_FILES)
	mkdir -p $(K_R11)
	printf '%s\n' $(ECO_RTL_FILES) $(MODEL_FILES) $(K_BENCH_FILES) > $(K_R11)/files.f
	$(call simulate,$(K_R11)/files.f,fru_tb) +test=collide +window_slots=1024 +period_ns=0.943 \
	  > $(K_R11)/collide.log 2>&1 || { tail -20 $(K_R11)/collide.log; exit 1; }
	tail -1 $(K_R11)/collide.log | grep -qx 'BENCH PASS' || { tail -20 $(K_R11)/collide.log; exit 1; }
	grep -e '^FIGURE capacity_unmerged' -e '^capacity:' $(K_R11)/collide.log > $@
	cat $@

capacity_r11: $(K_BUILD)/capacity_r11.txt

$(eval $(call content_stamp,$(K_BUILD)/function.sha,$(ECO_PATCHES) $(K_PATCHES) $(K_DESIGN) $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) signoff/fru_2k.toml signoff/fru_2k.limits.toml,))

$(K_BUILD)/function.pass: $(K_BUILD)/function.sha $(K_SRC)/applied
	$(SIGNOFF_2K) --only lock,design,bench,mutants,coverage --out $(K_BUILD)/function
	touch $@

function_2k: $(K_BUILD)/function.pass

# SYNTHESIS OF THE DERIVATIVE
$(eval $(call content_stamp,$(K_SYNTH_DIR)/inputs.sha,$(K_DESIGN) $(K_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION)))

$(K_SYNTH_DIR)/fru.v: $(K_SYNTH_DIR)/inputs.sha
	rm -rf $(K_SYNTH_DIR)/stages
	$(call synthesize,$(K_SYNTH_DIR),$(FUNC_SDC),$(K_RTL_FILES)) > $(K_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(K_SYNTH_DIR)/synth.log; exit 1; }
	sed -n '2,6p' $(K_SYNTH_DIR)/results.txt
	cat $(K_SYNTH_DIR)/units.txt

synth_2k: $(K_SYNTH_DIR)/fru.v

# FLOOR PLAN AND PLACEMENT IN THE WIDE SITE
K_FLOW_FILES := $(sort $(wildcard fru_2k/*.mk fru_2k/*.tcl fru_2k/*.txt)) fru_compact/pins.tcl
K_FLOW_WORK := $(K_BUILD)/flow
K_RESULTS := $(K_FLOW_WORK)/results/asap7/fru/base
K_PLACED_DEF := $(K_RESULTS)/3_place.odb.def
K_PLACED_NETLIST := $(K_RESULTS)/3_place.odb.v
K_FINAL := $(K_BUILD)/final
K_EDGE := fru_2k/south_edge.txt
FLOW_2K = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=fru_2k/config.mk DESIGN_NICKNAME=fru FLOW_VARIANT=base WORK_HOME=$(K_FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(K_SYNTH_DIR)/fru.v \
  DONT_USE_CELLS='$(DONT_USE)' \
  -o $(K_RESULTS)/1_2_yosys.v -o $(K_RESULTS)/1_2_yosys.sdc

# The edge table is release 1.0's south edge moved east by 39.936 um (208 x 0.192 um, on the
# tracks of both pin layers), taken from release 1.1's LEF, whose pins are 1.0's.
$(K_BUILD)/south_edge.pass: $(K_EDGE) handoff/fru.lef flow/fru.pin_order scripts/south_edge_shift.py scripts/south_edge.py
	mkdir -p $(@D)
	python3 scripts/south_edge_shift.py handoff/fru.lef flow/fru.pin_order 39.936 > $(@D)/south_edge.txt
	diff $(@D)/south_edge.txt $(K_EDGE)
	touch $@

south_edge_2k: $(K_BUILD)/south_edge.pass

$(eval $(call content_stamp,$(K_BUILD)/flow.sha,$(K_SYNTH_DIR)/fru.v $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SDC) $(FLOW_FILES) $(K_FLOW_FILES),$(PNR_VERSION) $(DONT_USE)))

$(K_RESULTS)/2_floorplan.odb: $(K_BUILD)/flow.sha
	rm -rf $(K_FLOW_WORK)
	mkdir -p $(K_RESULTS)
	cp $(K_SYNTH_DIR)/fru.v $(K_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(K_RESULTS)/1_2_yosys.sdc
	$(FLOW_2K) floorplan

floorplan_2k: $(K_RESULTS)/2_floorplan.odb

$(K_RESULTS)/3_place.odb: $(K_RESULTS)/2_floorplan.odb
	$(FLOW_2K) place

$(K_PLACED_DEF) $(K_PLACED_NETLIST) &: $(K_RESULTS)/3_place.odb
	$(FLOW_2K) 3_place.odb.def 3_place.odb.v

$(eval $(call content_stamp,$(K_BUILD)/place_checks.sha,$(K_PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) .ci/flow_checks.tcl,))

$(K_BUILD)/place.pass: $(K_BUILD)/place_checks.sha
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  PLACED_ODB=$(K_RESULTS)/3_place.odb MODE_SDC=$$sdc PLACED_MACROS=12 \
	    $(PNR_RUN) -log $(K_BUILD)/flow_checks_$$(basename $$sdc .sdc).log .ci/flow_checks.tcl; \
	done
	touch $@

place_2k: $(K_BUILD)/place.pass

$(eval $(call content_stamp,$(K_BUILD)/equiv.sha,$(K_PLACED_NETLIST) $(K_RTL_FILES) tools/equiv.tcl tools/tools.mk,$(EQUIV_VERSION)))

$(K_BUILD)/equiv.pass: $(K_BUILD)/equiv.sha
	$(call prove_equal,$(K_BUILD)/equiv,$(K_PLACED_NETLIST),$(K_SYNTH_DIR)/stages,$(K_RTL_FILES))
	touch $@

$(eval $(call content_stamp,$(K_BUILD)/early.sha,$(K_PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(K_DESIGN) signoff/fru_2k.toml signoff/fru_2k.limits.toml,))

$(K_BUILD)/early.pass: $(K_BUILD)/early.sha $(K_SRC)/applied
	$(SIGNOFF_2K) --early $(K_PLACED_DEF) --out $(K_BUILD)/early
	touch $@

$(eval $(call content_stamp,$(K_BUILD)/floorplan_check.sha,$(K_PLACED_DEF) scripts/check_floorplan.tcl $(FLOW_FILES) $(K_FLOW_FILES),))

$(K_BUILD)/floorplan_check.pass: $(K_BUILD)/floorplan_check.sha
	SPARE_LIST=none $(FLOW_2K) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	touch $@

# Fill of each zone at placement.
$(K_BUILD)/zones.txt: $(K_PLACED_DEF) scripts/zone_fill.py
	python3 scripts/zone_fill.py $(K_PLACED_DEF) "wide window, placed" > $@
	cat $@

# GLOBAL ROUTE IN THE WIDE SITE
# A layout is judged here, before detailed routing: the fill of each zone, the congestion and the
# worst paths by endpoint class beside F4's, and the placed drop estimate beside F4's.
$(K_RESULTS)/5_1_grt.odb: $(K_RESULTS)/3_place.odb
	$(FLOW_2K) grt

$(K_BUILD)/judge/classes.txt: $(K_RESULTS)/5_1_grt.odb scripts/timing_classes.tcl
	$(call timing_classes,$(FLOW_2K),$(K_RESULTS)/5_1_grt.odb,global_routing,1,$(FUNC_SDC),$@)

$(K_BUILD)/judge/ir_2k.txt: $(K_RESULTS)/3_place.odb scripts/ir_estimate.tcl
	$(call ir_estimate,ESTIMATE_MACRO_LIBERTY=1 $(FLOW_2K),$<,$@)

$(K_BUILD)/judge/ir_f4.txt: $(FLOW_RESULTS)/3_place.odb scripts/ir_estimate.tcl
	$(call ir_estimate,ESTIMATE_MACRO_LIBERTY=1 $(FLOW),$<,$@)

# F4's figures at the same stage are the compact's judge files (make grt_compact).
grt_2k: $(K_BUILD)/judge/classes.txt $(K_BUILD)/zones.txt $(K_BUILD)/judge/ir_2k.txt $(K_BUILD)/judge/ir_f4.txt

# ROUTED LAYOUT IN THE WIDE SITE
$(K_RESULTS)/6_final.odb: $(K_RESULTS)/3_place.odb
	$(FLOW_2K) finish

$(K_FINAL)/fru.def $(K_FINAL)/fru.gds &: $(K_RESULTS)/6_final.odb
	mkdir -p $(K_FINAL)
	cp $(K_RESULTS)/6_final.def $(K_FINAL)/fru.def
	cp $(K_RESULTS)/6_final.gds $(K_FINAL)/fru.gds

final_2k: $(K_FINAL)/fru.def $(K_FINAL)/fru.gds

# CONTINUOUS INTEGRATION
$(eval $(call content_stamp,$(BUILD)/function.sha,design.json $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) signoff/fru.toml signoff/fru.limits.toml,))

$(BUILD)/function.pass: $(BUILD)/function.sha
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/function
	touch $@

# The floor plan and scan check runs on the placed design in the flow's own settings, where
# its script exists.
FLOORPLAN_CHECK := $(wildcard scripts/check_floorplan.tcl)
$(eval $(call content_stamp,$(BUILD)/floorplan_check.sha,$(PLACED_DEF) $(FLOORPLAN_CHECK) $(FLOW_FILES),))

$(BUILD)/floorplan_check.pass: $(BUILD)/floorplan_check.sha
ifneq ($(FLOORPLAN_CHECK),)
	SPARE_LIST=none $(FLOW) run RUN_SCRIPT=$(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=check_floorplan
else
	@echo "scripts/check_floorplan.tcl does not exist: the floor plan check did not run"
	@exit 1
endif
	touch $@

# ECO 1's patched sources through the same function checks, so that a patch that no longer
# applies fails here.
$(eval $(call content_stamp,$(ECO_BUILD)/function.sha,$(ECO_PATCHES) $(ECO_DESIGN) $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) signoff/fru_eco1.toml signoff/fru_eco1.limits.toml,))

$(ECO_BUILD)/function.pass: $(ECO_BUILD)/function.sha $(ECO_SRC)/applied
	$(SIGNOFF_ECO) --only lock,design,bench,mutants --out $(ECO_BUILD)/function
	touch $@

# Fault cases of the speed grade's own checks: the master comparison of the swap of Vt, the arc
# comparison of the views and the consumer test with the router registers at a fixed arrival.
$(G_BUILD)/cases_swap.txt: tests/cases/swap/def_masters_cases.sh scripts/def_masters.py
	mkdir -p $(@D)
	tests/cases/swap/def_masters_cases.sh $(G_BUILD)/cases_swap > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(G_BUILD)/cases_arcs.txt: tests/cases/handoff/arcs_cases.sh tests/cases/handoff/arcs_compare.py $(G_COMMITTED)/fru_FF.lib.gz
	mkdir -p $(@D)
	tests/cases/handoff/arcs_cases.sh $(G_COMMITTED)/fru_FF.lib.gz > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(G_BUILD)/cases_arrival.txt: tests/cases/handoff/fixed_arrival.sh tests/cases/handoff/consumer.tcl \
  $(addprefix $(G_COMMITTED)/,fru.lef fru_SS.lib.gz fru_FF.lib.gz fru.pin_order)
	mkdir -p $(@D)
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/handoff/fixed_arrival.sh $(addprefix $(G_COMMITTED)/,fru.lef fru_SS.lib.gz \
	  fru_FF.lib.gz fru.pin_order) $(G_BUILD)/cases_arrival 833 $(R12_PORT_ARRIVAL) > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

CI_STEPS := $(BUILD)/function.pass $(BUILD)/place.pass $(BUILD)/equiv.pass $(BUILD)/early.pass \
  $(BUILD)/floorplan_check.pass $(ECO_BUILD)/function.pass \
  $(G_BUILD)/function.pass $(G_BUILD)/place.pass $(G_BUILD)/equiv.pass $(G_BUILD)/early.pass \
  $(G_BUILD)/floorplan_check.pass $(G_BUILD)/cases_swap.txt $(G_BUILD)/cases_arcs.txt $(G_BUILD)/cases_arrival.txt \
  $(C_BUILD)/south_edge.pass $(C_BUILD)/function.pass $(C_BUILD)/place.pass $(C_BUILD)/equiv.pass \
  $(C_BUILD)/early.pass $(C_BUILD)/floorplan_check.pass \
  $(K_BUILD)/south_edge.pass $(K_BUILD)/function.pass $(K_BUILD)/place.pass $(K_BUILD)/equiv.pass \
  $(K_BUILD)/early.pass $(K_BUILD)/floorplan_check.pass

ci: tools-present $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# SIGN-OFF
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/3_place.odb
	$(FLOW) finish

$(FINAL_DIR)/fru.def $(FINAL_DIR)/fru.gds &: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/fru.def
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/fru.gds

final: $(FINAL_DIR)/fru.def $(FINAL_DIR)/fru.gds

# The project's own checks of the final layout stand beside the sign-off command: the floor plan,
# region and scan check on the routed database, the scan shift simulation through every chain and
# the four-state simulation of the bench. The Vt mix and the clock report run in the flow's final
# report, which stops on a miss.
$(BUILD)/final_floorplan.pass: $(FLOW_RESULTS)/6_final.odb $(FLOORPLAN_CHECK)
	CHECK_DESIGN=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb SPARE_LIST=$(CURDIR)/$(FLOW_RESULTS)/spare_cells.txt \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final
	touch $@

# Release 1.0 (layout F4), release 1.1 (ECO 1 on F4), the speed grade, release 1.3 (the compact
# derivative) and release 1.5 (the wide-window derivative) are signed off one after the other.
signoff: $(SYNTH_DIR)/fru.v $(FINAL_DIR)/fru.def $(FINAL_DIR)/fru.gds $(BUILD)/final_floorplan.pass
	$(MAKE) --no-print-directory scan
	$(MAKE) --no-print-directory sim
	$(SIGNOFF) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco_signoff
	$(MAKE) --no-print-directory signoff_1200
	$(MAKE) --no-print-directory signoff_compact
	$(MAKE) --no-print-directory signoff_2k

# The project's own checks of the fixed layout, as for F4, then its sign-off.
SIGNOFF_ECO = signoff run signoff/fru_eco1.toml -j 4
ECO_SIGNOFF_ARGS ?=

$(ECO_BUILD)/final_floorplan.pass: $(ECO_RESULTS)/6_final.odb $(FLOORPLAN_CHECK)
	CHECK_DESIGN=$(CURDIR)/$(ECO_RESULTS)/6_final.odb SPARE_LIST=$(CURDIR)/$(ECO_RESULTS)/spare_cells.txt \
	  CHECK_NETLIST=$(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v \
	  $(FLOW_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  > $(ECO_BUILD)/final_floorplan.log 2>&1 || { tail -30 $(ECO_BUILD)/final_floorplan.log; exit 1; }
	touch $@

# Each exemption for a used spare must fail on its bad input: the floor plan cases on the fixed
# layout's DEF and the scan shift cases on its netlist.
$(ECO_BUILD)/cases.txt: $(ECO_FINAL)/fru.def $(FLOORPLAN_CHECK) $(wildcard tests/cases/floorplan/* tests/scan/*)
	rm -rf $(ECO_BUILD)/cases
	mkdir -p $(ECO_BUILD)/cases
	CHECK_NETLIST=$(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v OPENROAD_EXE=$(OPENROAD_EXE) \
	  tests/cases/floorplan/run.sh $(ECO_BUILD)/cases $(ECO_FINAL)/fru.def $(ECO_RESULTS)/spare_cells.txt > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	tests/scan/run_cases.sh $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains_cts.txt $(ECO_RESULTS)/spare_cells.txt \
	  $(ECO_BUILD)/cases/scan $(call simulate_netlist,$(ECO_BUILD)/cases/scan/files.f,scan_shift_tb) >> $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

eco_cases: $(ECO_BUILD)/cases.txt

eco_signoff: $(ECO_SYNTH_DIR)/fru.v $(ECO_FINAL)/fru.def $(ECO_FINAL)/fru.gds $(ECO_BUILD)/final_floorplan.pass \
  $(ECO_BUILD)/cases.txt
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_DIR=$(ECO_BUILD)/scan
	$(MAKE) --no-print-directory eco_sim
	$(MAKE) --no-print-directory handoff
	$(SIGNOFF_ECO) $(ECO_SIGNOFF_ARGS)

# HAND-OFF
# The views of release 1.1, from the fixed layout of ECO 1, for chip integration. Each corner's
# Liberty is written in a session of its own, with only that corner loaded, from the functional
# constraints without their set_driving_cell lines, since the timing model would count that cell
# into every arc.
# The views leave out the generator's first line, and the GDS its dates, so that a rebuild
# repeats them byte for byte. The small views are committed in handoff/, and the netlist,
# SPEF and GDS by their checksums.
HANDOFF_DIR := $(ECO_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := $(HANDOFF_WORK)/fru_func_views.sdc
COMMITTED_VIEWS := fru.lef $(HANDOFF_CORNERS:%=fru_%.lib.gz) fru.pin_order fru_func.sdc fru_shift.sdc \
  spare_cells.txt SHA256SUMS
LARGE_VIEWS := fru.v fru.spef fru.gds
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS) $(LARGE_VIEWS))
drop_generator_line = sed '1{/generated-by:/d}'

$(HANDOFF_SDC): $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_WORK)/fru_%.lib: $(ECO_RESULTS)/6_final.odb $(HANDOFF_SDC) flow/handoff_lib.tcl
	HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_SDC)) HANDOFF_LIB=$(abspath $@) \
	  $(FLOW_ECO) run RUN_SCRIPT=$(abspath flow/handoff_lib.tcl) RUN_LOG_NAME_STEM=handoff_$* \
	  > $(HANDOFF_WORK)/lib_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }
	test -s $@

$(HANDOFF_DIR)/fru_%.lib.gz: $(HANDOFF_WORK)/fru_%.lib
	$(drop_generator_line) $< | gzip -n -9 > $@

$(HANDOFF_WORK)/fru.lef: $(ECO_RESULTS)/6_final.odb flow/handoff_lef.tcl
	mkdir -p $(@D)
	HANDOFF_LEF=$(abspath $@) \
	  $(FLOW_ECO) run RUN_SCRIPT=$(abspath flow/handoff_lef.tcl) RUN_LOG_NAME_STEM=handoff_lef \
	  > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	test -s $@

$(HANDOFF_DIR)/fru.lef: $(HANDOFF_WORK)/fru.lef
	$(drop_generator_line) $< > $@

$(HANDOFF_DIR)/fru.v: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	$(drop_generator_line) $(ECO_RESULTS)/6_final.v > $@

$(HANDOFF_DIR)/fru.spef: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.spef $@

$(HANDOFF_DIR)/fru.gds: $(ECO_FINAL)/fru.gds scripts/gds_undate.py
	mkdir -p $(@D)
	python3 scripts/gds_undate.py $< $@

$(HANDOFF_DIR)/spare_cells.txt: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/spare_cells.txt $@

$(HANDOFF_DIR)/SHA256SUMS: $(addprefix $(HANDOFF_DIR)/,$(LARGE_VIEWS))
	cd $(@D) && sha256sum $(LARGE_VIEWS) > SHA256SUMS

$(HANDOFF_DIR)/fru_func.sdc $(HANDOFF_DIR)/fru_shift.sdc: $(HANDOFF_DIR)/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fru.pin_order: flow/fru.pin_order
	mkdir -p $(@D)
	cp $< $@

# Each Liberty must read in OpenSTA and time every port against clk, the LEF must have the
# die's size and the layout's pins where they are placed, and every output's clock to output
# must fall from SS to TT to FF.
$(HANDOFF_WORK)/check.txt: $(HANDOFF_FILES) $(ECO_FINAL)/fru.def flow/handoff_check_lib.tcl flow/handoff_check.tcl
	rm -f $@.new
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    sta -no_init -no_splash -exit flow/handoff_check_lib.tcl >> $@.new 2>&1 || { cat $@.new; exit 1; }; \
	done
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(ECO_FINAL)/fru.def HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  tclsh flow/handoff_check.tcl >> $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# The chip team's first use of the committed views: a scratch top with a stand-in for the
# router's edge, setup timed at SS and hold at SS and FF. It must pass on handoff/ and fail on a
# LEF with one pin moved.
$(HANDOFF_WORK)/consumer.txt: $(addprefix handoff/,fru.lef fru_SS.lib.gz fru_FF.lib.gz fru.pin_order) \
  $(wildcard tests/cases/handoff/*)
	mkdir -p $(@D)
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/handoff/run.sh handoff/fru.lef handoff/fru_SS.lib.gz \
	  handoff/fru_FF.lib.gz handoff/fru.pin_order $(HANDOFF_WORK)/consumer > $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# A metal-only fix keeps the block's pins. The fixed layout's LEF and pin order must equal those
# of F4, whose LEF is written here from F4's own database.
$(BUILD)/handoff/fru.lef: $(FLOW_RESULTS)/6_final.odb flow/handoff_lef.tcl
	mkdir -p $(@D)
	HANDOFF_LEF=$(abspath $@).new \
	  $(FLOW) run RUN_SCRIPT=$(abspath flow/handoff_lef.tcl) RUN_LOG_NAME_STEM=handoff_lef \
	  > $(@D)/lef.log 2>&1 || { tail -20 $(@D)/lef.log; exit 1; }
	$(drop_generator_line) $@.new > $@
	rm $@.new

$(HANDOFF_WORK)/pins.txt: $(BUILD)/handoff/fru.lef $(HANDOFF_DIR)/fru.lef flow/fru.pin_order \
  $(HANDOFF_DIR)/fru.pin_order tests/cases/handoff/pins_equal.py
	python3 tests/cases/handoff/pins_equal.py $(BUILD)/handoff/fru.lef $(HANDOFF_DIR)/fru.lef \
	  flow/fru.pin_order $(HANDOFF_DIR)/fru.pin_order > $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

handoff: $(HANDOFF_WORK)/check.txt $(HANDOFF_WORK)/consumer.txt $(HANDOFF_WORK)/pins.txt

# Copies the views just built into handoff/, for a release commit. Sign-off's rebuilt check
# then compares every later build with them.
update_handoff: $(HANDOFF_WORK)/check.txt
	mkdir -p handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) handoff/

# SCAN SHIFT
# A pattern shifted through every chain of the routed netlist; each chain's length, polarity
# and flops are checked against the order file that the flow writes beside the netlist.
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(dir $(SCAN_NETLIST))scan_chains_cts.txt
SCAN_SPARES ?= $(dir $(SCAN_NETLIST))spare_cells.txt
SCAN_DIR ?= $(BUILD)/scan

scan:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SPARES) $(SCAN_DIR) \
	  $(call simulate_netlist,$(SCAN_DIR)/files.f,scan_shift_tb)

clean:
	rm -rf $(BUILD) build/sim build/throughput

# LAYOUT PICTURES
# doc/fru_layout.png and doc/fru_file_region.png are made by scripts/layout_picture.tcl from the
# DEF of the released layout (F4-E1), and doc/fru_units.png, the placement coloured by unit, by
# scripts/unit_map.py.
picture: $(ECO_FINAL)/fru.def scripts/layout_picture.tcl scripts/unit_map.py
	PICTURE_DEF=$(ECO_FINAL)/fru.def PICTURE_DIR=doc QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl > build/picture.log 2>&1 \
	  || { tail -20 build/picture.log; exit 1; }
	python3 scripts/unit_map.py $(ECO_FINAL)/fru.def doc/fru_units.png

# The speed grade's drop map, from the per-pin voltages of its last whole sign-off run.
drop_map_1200: build/signoff/fru_1200/ir/VDD.voltage.csv scripts/drop_map.py
	python3 scripts/drop_map.py $< power doc/fru_1200_ir_drop_vdd.png

# doc/fru_1200_units.png, the speed grade's placement coloured by unit.
picture_1200: $(G_FINAL)/fru.def scripts/unit_map.py
	python3 scripts/unit_map.py $(G_FINAL)/fru.def doc/fru_1200_units.png

# Cell count and area by Vt of the final layout, and the kinds of cell that are SLVT.
vt_mix: $(FINAL_DIR)/fru.def scripts/vt_mix.py
	python3 scripts/vt_mix.py $< > $(BUILD)/vt_mix.txt
	cat $(BUILD)/vt_mix.txt

vt_mix_1200: $(G_FINAL)/fru.def scripts/vt_mix.py
	python3 scripts/vt_mix.py $< > $(G_BUILD)/vt_mix.txt
	cat $(G_BUILD)/vt_mix.txt

# The drop map is drawn from the per-pin voltages of the last whole sign-off run of F4-E1.
drop_map: build/signoff/fru_eco1/ir/VDD.voltage.csv scripts/drop_map.py
	python3 scripts/drop_map.py $< power doc/fru_ir_drop_vdd.png

# SPEED GRADE: CHECKS, SIGN-OFF AND HAND-OFF
# Leakage at TT of F4 and of the speed grade, from each routed layout and its extraction.
define leakage
	LEAKAGE_DB=$(abspath $(2)/6_final.odb) LEAKAGE_SPEF=$(abspath $(2)/6_final.spef) LEAKAGE_SDC=$(abspath $(3)) \
	  LEAKAGE_OUT=$(abspath $(4)) $(1) run RUN_SCRIPT=$(CURDIR)/scripts/report_leakage.tcl RUN_LOG_NAME_STEM=leakage \
	  > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

$(G_BUILD)/leakage.txt: $(FLOW_RESULTS)/6_final.odb $(G_RESULTS)/6_final.odb scripts/report_leakage.tcl
	mkdir -p $(@D)
	$(call leakage,$(FLOW),$(FLOW_RESULTS),$(FUNC_SDC),$(@D)/leakage_f4.txt)
	$(call leakage,$(FLOW_1200),$(G_RESULTS),$(G_FUNC_SDC),$(@D)/leakage_1200.txt)
	{ echo "F4: $$(tail -1 $(@D)/leakage_f4.txt)"; echo "fru_1200: $$(tail -1 $(@D)/leakage_1200.txt)"; } > $@
	if [ -f $(G_RESULTS)/6_swap_before.def ]; then \
	  LEAKAGE_DB=$(abspath $(G_RESULTS)/6_1_fill.odb) LEAKAGE_SPEF=$(abspath $(G_RESULTS)/6_final.spef) \
	    LEAKAGE_SDC=$(abspath $(G_FUNC_SDC)) LEAKAGE_OUT=$(abspath $(@D)/leakage_1200_before_swap.txt) \
	    $(FLOW_1200) run RUN_SCRIPT=$(CURDIR)/scripts/report_leakage.tcl RUN_LOG_NAME_STEM=leakage_before_swap \
	    > $(@D)/leakage_1200_before_swap.txt.log 2>&1 || { tail -20 $(@D)/leakage_1200_before_swap.txt.log; exit 1; }; \
	  echo "fru_1200 before the swap of Vt: $$(tail -1 $(@D)/leakage_1200_before_swap.txt)" >> $@; \
	fi
	cat $@

leakage_1200: $(G_BUILD)/leakage.txt

# The project's own checks of the speed grade's routed layout, then its sign-off.
$(G_BUILD)/final_floorplan.pass: $(G_RESULTS)/6_final.odb $(FLOORPLAN_CHECK)
	CHECK_DESIGN=$(CURDIR)/$(G_RESULTS)/6_final.odb SPARE_LIST=$(CURDIR)/$(G_RESULTS)/spare_cells.txt \
	  $(FLOW_1200) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  > $(G_BUILD)/final_floorplan.log 2>&1 || { tail -30 $(G_BUILD)/final_floorplan.log; exit 1; }
	touch $@

# The speed grade's utilization bounds, each seen to fail on a netlist padded past it.
$(G_BUILD)/cases.txt: $(G_RESULTS)/6_final.odb $(FLOORPLAN_CHECK) $(G_CONFIG) $(wildcard tests/cases/floorplan/*)
	rm -rf $(G_BUILD)/cases
	mkdir -p $(G_BUILD)/cases
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/floorplan/util_bounds.sh $(G_BUILD)/cases $(G_RESULTS)/6_final.odb \
	  $(G_RESULTS)/1_2_yosys.v > $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

signoff_1200: $(G_SYNTH_DIR)/fru.v $(G_FINAL)/fru.def $(G_FINAL)/fru.gds $(G_BUILD)/final_floorplan.pass $(G_BUILD)/cases.txt
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(G_RESULTS)/6_final.v SCAN_DIR=$(G_BUILD)/scan
	$(MAKE) --no-print-directory sim_1200
	$(MAKE) --no-print-directory handoff_1200
	$(SIGNOFF_1200) $(SIGNOFF_1200_ARGS)

# Hand-off views of the speed grade, built as release 1.1's are, from its own layout and
# constraints, for handoff/fru_1200/. The cell keeps the name fru.
G_HANDOFF_DIR := $(G_BUILD)/handoff
G_HANDOFF_WORK := $(G_HANDOFF_DIR)/work
G_HANDOFF_SDC := $(G_HANDOFF_WORK)/fru_func_views.sdc
G_HANDOFF_FILES := $(addprefix $(G_HANDOFF_DIR)/,$(COMMITTED_VIEWS) $(LARGE_VIEWS))

$(G_HANDOFF_SDC): $(G_FUNC_SDC)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(G_HANDOFF_WORK)/fru_%.lib: $(G_RESULTS)/6_final.odb $(G_HANDOFF_SDC) flow/handoff_lib.tcl
	HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(G_HANDOFF_SDC)) HANDOFF_LIB=$(abspath $@) \
	  $(FLOW_1200) run RUN_SCRIPT=$(abspath flow/handoff_lib.tcl) RUN_LOG_NAME_STEM=handoff_$* \
	  > $(G_HANDOFF_WORK)/lib_$*.log 2>&1 || { tail -20 $(G_HANDOFF_WORK)/lib_$*.log; exit 1; }
	test -s $@

$(G_HANDOFF_DIR)/fru_%.lib.gz: $(G_HANDOFF_WORK)/fru_%.lib
	$(drop_generator_line) $< | gzip -n -9 > $@

$(G_HANDOFF_WORK)/fru.lef: $(G_RESULTS)/6_final.odb flow/handoff_lef.tcl
	mkdir -p $(@D)
	HANDOFF_LEF=$(abspath $@) \
	  $(FLOW_1200) run RUN_SCRIPT=$(abspath flow/handoff_lef.tcl) RUN_LOG_NAME_STEM=handoff_lef \
	  > $(G_HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(G_HANDOFF_WORK)/lef.log; exit 1; }
	test -s $@

$(G_HANDOFF_DIR)/fru.lef: $(G_HANDOFF_WORK)/fru.lef
	$(drop_generator_line) $< > $@

$(G_HANDOFF_DIR)/fru.v: $(G_RESULTS)/6_final.odb
	mkdir -p $(@D)
	$(drop_generator_line) $(G_RESULTS)/6_final.v > $@

$(G_HANDOFF_DIR)/fru.spef: $(G_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(G_RESULTS)/6_final.spef $@

$(G_HANDOFF_DIR)/fru.gds: $(G_FINAL)/fru.gds scripts/gds_undate.py
	mkdir -p $(@D)
	python3 scripts/gds_undate.py $< $@

$(G_HANDOFF_DIR)/spare_cells.txt: $(G_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(G_RESULTS)/spare_cells.txt $@

$(G_HANDOFF_DIR)/SHA256SUMS: $(addprefix $(G_HANDOFF_DIR)/,$(LARGE_VIEWS))
	cd $(@D) && sha256sum $(LARGE_VIEWS) > SHA256SUMS

$(G_HANDOFF_DIR)/fru_func.sdc: $(G_FUNC_SDC)
	mkdir -p $(@D)
	cp $< $@

$(G_HANDOFF_DIR)/fru_shift.sdc: $(G_SHIFT_SDC)
	mkdir -p $(@D)
	cp $< $@

$(G_HANDOFF_DIR)/fru.pin_order: flow/fru.pin_order
	mkdir -p $(@D)
	cp $< $@

$(G_HANDOFF_WORK)/check.txt: $(G_HANDOFF_FILES) $(G_FINAL)/fru.def flow/handoff_check_lib.tcl flow/handoff_check.tcl
	rm -f $@.new
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(G_HANDOFF_DIR) \
	    sta -no_init -no_splash -exit flow/handoff_check_lib.tcl >> $@.new 2>&1 || { cat $@.new; exit 1; }; \
	done
	HANDOFF_DIR=$(G_HANDOFF_DIR) HANDOFF_DEF=$(G_FINAL)/fru.def HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  tclsh flow/handoff_check.tcl >> $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# The pins and pin order must equal those of F4, so that the speed grade drops into any site.
$(G_HANDOFF_WORK)/pins.txt: $(BUILD)/handoff/fru.lef $(G_HANDOFF_DIR)/fru.lef flow/fru.pin_order \
  $(G_HANDOFF_DIR)/fru.pin_order tests/cases/handoff/pins_equal.py
	python3 tests/cases/handoff/pins_equal.py $(BUILD)/handoff/fru.lef $(G_HANDOFF_DIR)/fru.lef \
	  flow/fru.pin_order $(G_HANDOFF_DIR)/fru.pin_order > $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# The consumer test on the committed views of the speed grade, at 833 ps.
$(G_HANDOFF_WORK)/consumer.txt: $(addprefix $(G_COMMITTED)/,fru.lef fru_SS.lib.gz fru_FF.lib.gz fru.pin_order) \
  $(wildcard tests/cases/handoff/*)
	mkdir -p $(@D)
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/handoff/run.sh $(G_COMMITTED)/fru.lef $(G_COMMITTED)/fru_SS.lib.gz \
	  $(G_COMMITTED)/fru_FF.lib.gz $(G_COMMITTED)/fru.pin_order $(G_HANDOFF_WORK)/consumer 833 '' \
	  $(R12_PORT_ARRIVAL) > $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

handoff_1200: $(G_HANDOFF_WORK)/check.txt $(G_HANDOFF_WORK)/consumer.txt $(G_HANDOFF_WORK)/pins.txt

# RELEASE 1.4 AGAINST RELEASE 1.2
# Release 1.2's views at its release commit, its DEF of run SO18, and its router port registers'
# mean clock arrival at SS and FF in ps (scripts/port_arrival.tcl on its routed layout), at which a
# chip tree built for its views clocks the router's registers.
R12_COMMIT := 539cf1f
R12_DEF_SHA256 := 1d2067f73b6d55d6838ba52df28bf39f2244f3b1de29ffc894e61ecccfb45d93
R12_PORT_ARRIVAL := 200.5,127.0
R12_VIEWS := $(G_BUILD)/release_1.2

$(R12_VIEWS)/%.lib.gz:
	mkdir -p $(@D)
	git show $(R12_COMMIT):handoff/fru_1200/$*.lib.gz > $@

# Every port arc of the committed views against release 1.2's. Changed index points fail the
# comparison, so the table is kept and read, and make goes on.
arcs_1200: $(foreach corner,$(HANDOFF_CORNERS),$(R12_VIEWS)/fru_$(corner).lib.gz) tests/cases/handoff/arcs_compare.py
	for corner in $(HANDOFF_CORNERS); do \
	  echo "== $$corner, first entry of each table"; \
	  python3 tests/cases/handoff/arcs_compare.py $(R12_VIEWS)/fru_$$corner.lib.gz $(G_COMMITTED)/fru_$$corner.lib.gz \
	    --first --top 12 || true; \
	  echo "== $$corner, every entry"; \
	  python3 tests/cases/handoff/arcs_compare.py $(R12_VIEWS)/fru_$$corner.lib.gz $(G_COMMITTED)/fru_$$corner.lib.gz \
	    --top 12 || true; \
	done > $(G_BUILD)/arcs.txt
	cat $(G_BUILD)/arcs.txt

# The router port registers' mean clock arrival of the routed layout, at SS and at FF.
$(G_BUILD)/arrival_%.txt: $(G_RESULTS)/6_final.odb scripts/port_arrival.tcl
	ARRIVAL_CORNER=$* ARRIVAL_DB=$(abspath $<) ARRIVAL_SPEF=$(abspath $(G_RESULTS)/6_final.spef) \
	  ARRIVAL_OUT=$(abspath $@) $(FLOW_1200) run RUN_SCRIPT=$(CURDIR)/scripts/port_arrival.tcl \
	  RUN_LOG_NAME_STEM=arrival_$* > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	cat $@

arrival_1200: $(G_BUILD)/arrival_SS.txt $(G_BUILD)/arrival_FF.txt

# The swap of Vt on the routed layout changes masters only.
swap_check_1200: $(G_RESULTS)/6_final.odb scripts/def_masters.py
	python3 scripts/def_masters.py $(G_RESULTS)/6_swap_before.def $(G_RESULTS)/6_final.def | tee $(G_BUILD)/swap_check.txt

# Release 1.2's layout, rebuilt from its kept settings, must give the DEF of run SO18.
check_r12:
	$(MAKE) --no-print-directory final_1200 SPEED_GRADE_RELEASE=1.2
	echo "$(R12_DEF_SHA256)  build/fru_1200_r12/final/fru.def" | sha256sum -c

update_handoff_1200: $(G_HANDOFF_WORK)/check.txt
	mkdir -p $(G_COMMITTED)
	cp $(addprefix $(G_HANDOFF_DIR)/,$(COMMITTED_VIEWS)) $(G_COMMITTED)/

# COMPACT DERIVATIVE: CHECKS, SIGN-OFF AND HAND-OFF
# The project's own checks of the compact's routed layout, then its sign-off.
$(C_BUILD)/final_floorplan.pass: $(C_RESULTS)/6_final.odb scripts/check_floorplan.tcl
	CHECK_DESIGN=$(CURDIR)/$(C_RESULTS)/6_final.odb SPARE_LIST=$(CURDIR)/$(C_RESULTS)/spare_cells.txt \
	  $(FLOW_COMPACT) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  > $(C_BUILD)/final_floorplan.log 2>&1 || { tail -30 $(C_BUILD)/final_floorplan.log; exit 1; }
	touch $@

# The compact's aspect and utilization bounds, each seen to fail just past it.
$(C_BUILD)/cases.txt: $(C_RESULTS)/6_final.odb scripts/check_floorplan.tcl fru_compact/config.mk \
  $(wildcard tests/cases/floorplan/*)
	rm -rf $(C_BUILD)/cases
	mkdir -p $(C_BUILD)/cases
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/floorplan/aspect_bounds.sh $(C_BUILD)/cases $(C_RESULTS)/6_final.odb \
	  fru_compact/config.mk > $@.new 2>&1 || { cat $@.new; exit 1; }
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/floorplan/compact_util.sh $(C_BUILD)/cases \
	  $(C_RESULTS)/6_final.odb $(C_RESULTS)/1_2_yosys.v >> $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

$(C_BUILD)/zones_final.txt: $(C_FINAL)/fru.def scripts/zone_fill.py
	python3 scripts/zone_fill.py $(C_FINAL)/fru.def "compact, routed" > $@
	cat $@

signoff_compact: $(C_FINAL)/fru.def $(C_FINAL)/fru.gds $(C_BUILD)/final_floorplan.pass $(C_BUILD)/cases.txt
	$(MAKE) --no-print-directory eco_synth
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(C_RESULTS)/6_final.v SCAN_DIR=$(C_BUILD)/scan
	$(MAKE) --no-print-directory eco_sim
	$(MAKE) --no-print-directory handoff_compact
	$(SIGNOFF_COMPACT) $(SIGNOFF_COMPACT_ARGS)

# Hand-off views of the compact, built as release 1.1's are, from its own layout, for
# handoff/fru_compact/. The cell keeps the name fru. The constraints are the block's.
C_HANDOFF_DIR := $(C_BUILD)/handoff
C_HANDOFF_WORK := $(C_HANDOFF_DIR)/work
C_HANDOFF_FILES := $(addprefix $(C_HANDOFF_DIR)/,$(COMMITTED_VIEWS) $(LARGE_VIEWS))
C_COMMITTED := handoff/fru_compact

$(C_HANDOFF_WORK)/fru_%.lib: $(C_RESULTS)/6_final.odb $(HANDOFF_SDC) flow/handoff_lib.tcl
	mkdir -p $(@D)
	HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_SDC)) HANDOFF_LIB=$(abspath $@) \
	  $(FLOW_COMPACT) run RUN_SCRIPT=$(abspath flow/handoff_lib.tcl) RUN_LOG_NAME_STEM=handoff_$* \
	  > $(C_HANDOFF_WORK)/lib_$*.log 2>&1 || { tail -20 $(C_HANDOFF_WORK)/lib_$*.log; exit 1; }
	test -s $@

$(C_HANDOFF_DIR)/fru_%.lib.gz: $(C_HANDOFF_WORK)/fru_%.lib
	$(drop_generator_line) $< | gzip -n -9 > $@

$(C_HANDOFF_WORK)/fru.lef: $(C_RESULTS)/6_final.odb flow/handoff_lef.tcl
	mkdir -p $(@D)
	HANDOFF_LEF=$(abspath $@) \
	  $(FLOW_COMPACT) run RUN_SCRIPT=$(abspath flow/handoff_lef.tcl) RUN_LOG_NAME_STEM=handoff_lef \
	  > $(C_HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(C_HANDOFF_WORK)/lef.log; exit 1; }
	test -s $@

$(C_HANDOFF_DIR)/fru.lef: $(C_HANDOFF_WORK)/fru.lef
	$(drop_generator_line) $< > $@

$(C_HANDOFF_DIR)/fru.v: $(C_RESULTS)/6_final.odb
	mkdir -p $(@D)
	$(drop_generator_line) $(C_RESULTS)/6_final.v > $@

$(C_HANDOFF_DIR)/fru.spef: $(C_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(C_RESULTS)/6_final.spef $@

$(C_HANDOFF_DIR)/fru.gds: $(C_FINAL)/fru.gds scripts/gds_undate.py
	mkdir -p $(@D)
	python3 scripts/gds_undate.py $< $@

$(C_HANDOFF_DIR)/spare_cells.txt: $(C_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(C_RESULTS)/spare_cells.txt $@

$(C_HANDOFF_DIR)/SHA256SUMS: $(addprefix $(C_HANDOFF_DIR)/,$(LARGE_VIEWS))
	cd $(@D) && sha256sum $(LARGE_VIEWS) > SHA256SUMS

$(C_HANDOFF_DIR)/fru_func.sdc $(C_HANDOFF_DIR)/fru_shift.sdc: $(C_HANDOFF_DIR)/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

$(C_HANDOFF_DIR)/fru.pin_order: flow/fru.pin_order
	mkdir -p $(@D)
	cp $< $@

$(C_HANDOFF_WORK)/check.txt: $(C_HANDOFF_FILES) $(C_FINAL)/fru.def flow/handoff_check_lib.tcl flow/handoff_check.tcl
	rm -f $@.new
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(C_HANDOFF_DIR) \
	    sta -no_init -no_splash -exit flow/handoff_check_lib.tcl >> $@.new 2>&1 || { cat $@.new; exit 1; }; \
	done
	HANDOFF_DIR=$(C_HANDOFF_DIR) HANDOFF_DEF=$(C_FINAL)/fru.def HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  tclsh flow/handoff_check.tcl >> $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# The LEF's pins must stand where the edge table puts them, and the pin order must be 1.0's. The
# fault cases move a pin, put one on the other layer or on the wrong edge, and change the order.
$(C_HANDOFF_WORK)/pins.txt: $(C_HANDOFF_DIR)/fru.lef $(C_HANDOFF_DIR)/fru.pin_order $(C_EDGE) flow/fru.pin_order \
  tests/cases/handoff/pins_equal.py tests/cases/handoff/pins_table.sh
	tests/cases/handoff/pins_table.sh $(C_EDGE) $(C_HANDOFF_DIR)/fru.lef $(C_HANDOFF_DIR)/fru.pin_order \
	  flow/fru.pin_order $(C_HANDOFF_WORK)/pins_table > $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# The consumer test on the committed views of the compact, at 943 ps, with the router's edge at
# the table's positions.
$(C_HANDOFF_WORK)/consumer.txt: $(addprefix $(C_COMMITTED)/,fru.lef fru_SS.lib.gz fru_FF.lib.gz fru.pin_order) \
  $(C_EDGE) $(wildcard tests/cases/handoff/*)
	mkdir -p $(@D)
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/handoff/run.sh $(C_COMMITTED)/fru.lef $(C_COMMITTED)/fru_SS.lib.gz \
	  $(C_COMMITTED)/fru_FF.lib.gz $(C_COMMITTED)/fru.pin_order $(C_HANDOFF_WORK)/consumer 943 $(C_EDGE) > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

handoff_compact: $(C_HANDOFF_WORK)/check.txt $(C_HANDOFF_WORK)/consumer.txt $(C_HANDOFF_WORK)/pins.txt

update_handoff_compact: $(C_HANDOFF_WORK)/check.txt
	mkdir -p $(C_COMMITTED)
	cp $(addprefix $(C_HANDOFF_DIR)/,$(COMMITTED_VIEWS)) $(C_COMMITTED)/

# doc/fru_compact_units.png, the compact's placement coloured by unit, doc/fru_compact_layout.png,
# its routed wires, and its Vt mix.
picture_compact: $(C_FINAL)/fru.def scripts/unit_map.py scripts/layout_picture.tcl
	python3 scripts/unit_map.py $(C_FINAL)/fru.def doc/fru_compact_units.png
	mkdir -p $(C_BUILD)/picture
	PICTURE_DEF=$(C_FINAL)/fru.def PICTURE_DIR=$(C_BUILD)/picture QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(C_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(C_BUILD)/picture.log; exit 1; }
	cp $(C_BUILD)/picture/fru_layout.png doc/fru_compact_layout.png

# The compact's drop map, from the per-pin voltages of its last whole sign-off run.
drop_map_compact: build/signoff/fru_compact/ir/VDD.voltage.csv scripts/drop_map.py
	python3 scripts/drop_map.py $< power doc/fru_compact_ir_drop_vdd.png

vt_mix_compact: $(C_FINAL)/fru.def scripts/vt_mix.py
	python3 scripts/vt_mix.py $< > $(C_BUILD)/vt_mix.txt
	cat $(C_BUILD)/vt_mix.txt

# WIDE-WINDOW DERIVATIVE: CHECKS, SIGN-OFF AND HAND-OFF
# The project's own checks of the derivative's routed layout, then its sign-off.
$(K_BUILD)/final_floorplan.pass: $(K_RESULTS)/6_final.odb scripts/check_floorplan.tcl
	CHECK_DESIGN=$(CURDIR)/$(K_RESULTS)/6_final.odb SPARE_LIST=$(CURDIR)/$(K_RESULTS)/spare_cells.txt \
	  $(FLOW_2K) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  > $(K_BUILD)/final_floorplan.log 2>&1 || { tail -30 $(K_BUILD)/final_floorplan.log; exit 1; }
	touch $@

# The derivative's aspect and utilization bounds, each seen to fail just past it, and its waiver
# of the pin room and spares in the column's regions, each seen to fail without its setting.
$(K_BUILD)/cases.txt: $(K_RESULTS)/6_final.odb scripts/check_floorplan.tcl fru_2k/config.mk \
  $(wildcard tests/cases/floorplan/*)
	rm -rf $(K_BUILD)/cases
	mkdir -p $(K_BUILD)/cases
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/floorplan/aspect_bounds.sh $(K_BUILD)/cases $(K_RESULTS)/6_final.odb \
	  fru_2k/config.mk > $@.new 2>&1 || { cat $@.new; exit 1; }
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/floorplan/derivative_util.sh $(K_BUILD)/cases \
	  $(K_RESULTS)/6_final.odb $(K_RESULTS)/1_2_yosys.v fru_2k/config.mk >> $@.new 2>&1 || { cat $@.new; exit 1; }
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/floorplan/waivers.sh $(K_BUILD)/cases \
	  $(K_RESULTS)/6_final.odb $(K_RESULTS)/1_2_yosys.v fru_2k/config.mk >> $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

$(K_BUILD)/zones_final.txt: $(K_FINAL)/fru.def scripts/zone_fill.py
	python3 scripts/zone_fill.py $(K_FINAL)/fru.def "wide window, routed" > $@
	cat $@

signoff_2k: $(K_FINAL)/fru.def $(K_FINAL)/fru.gds $(K_BUILD)/final_floorplan.pass $(K_BUILD)/cases.txt
	$(MAKE) --no-print-directory synth_2k
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(K_RESULTS)/6_final.v SCAN_DIR=$(K_BUILD)/scan
	$(MAKE) --no-print-directory sim_2k
	$(MAKE) --no-print-directory handoff_2k
	$(SIGNOFF_2K) $(SIGNOFF_2K_ARGS)

# Hand-off views of the derivative, built as release 1.1's are, from its own layout, for
# handoff/fru_2k/, with the edge table beside them. The cell keeps the name fru. The constraints
# are the block's.
K_HANDOFF_DIR := $(K_BUILD)/handoff
K_HANDOFF_WORK := $(K_HANDOFF_DIR)/work
K_HANDOFF_FILES := $(addprefix $(K_HANDOFF_DIR)/,$(COMMITTED_VIEWS) south_edge.txt $(LARGE_VIEWS))
K_COMMITTED := handoff/fru_2k

$(K_HANDOFF_WORK)/fru_%.lib: $(K_RESULTS)/6_final.odb $(HANDOFF_SDC) flow/handoff_lib.tcl
	mkdir -p $(@D)
	HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_SDC)) HANDOFF_LIB=$(abspath $@) \
	  $(FLOW_2K) run RUN_SCRIPT=$(abspath flow/handoff_lib.tcl) RUN_LOG_NAME_STEM=handoff_$* \
	  > $(K_HANDOFF_WORK)/lib_$*.log 2>&1 || { tail -20 $(K_HANDOFF_WORK)/lib_$*.log; exit 1; }
	test -s $@

$(K_HANDOFF_DIR)/fru_%.lib.gz: $(K_HANDOFF_WORK)/fru_%.lib
	$(drop_generator_line) $< | gzip -n -9 > $@

$(K_HANDOFF_WORK)/fru.lef: $(K_RESULTS)/6_final.odb flow/handoff_lef.tcl
	mkdir -p $(@D)
	HANDOFF_LEF=$(abspath $@) \
	  $(FLOW_2K) run RUN_SCRIPT=$(abspath flow/handoff_lef.tcl) RUN_LOG_NAME_STEM=handoff_lef \
	  > $(K_HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(K_HANDOFF_WORK)/lef.log; exit 1; }
	test -s $@

$(K_HANDOFF_DIR)/fru.lef: $(K_HANDOFF_WORK)/fru.lef
	$(drop_generator_line) $< > $@

$(K_HANDOFF_DIR)/fru.v: $(K_RESULTS)/6_final.odb
	mkdir -p $(@D)
	$(drop_generator_line) $(K_RESULTS)/6_final.v > $@

$(K_HANDOFF_DIR)/fru.spef: $(K_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(K_RESULTS)/6_final.spef $@

$(K_HANDOFF_DIR)/fru.gds: $(K_FINAL)/fru.gds scripts/gds_undate.py
	mkdir -p $(@D)
	python3 scripts/gds_undate.py $< $@

$(K_HANDOFF_DIR)/spare_cells.txt: $(K_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(K_RESULTS)/spare_cells.txt $@

$(K_HANDOFF_DIR)/SHA256SUMS: $(addprefix $(K_HANDOFF_DIR)/,$(LARGE_VIEWS))
	cd $(@D) && sha256sum $(LARGE_VIEWS) > SHA256SUMS

$(K_HANDOFF_DIR)/fru_func.sdc $(K_HANDOFF_DIR)/fru_shift.sdc: $(K_HANDOFF_DIR)/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

$(K_HANDOFF_DIR)/fru.pin_order: flow/fru.pin_order
	mkdir -p $(@D)
	cp $< $@

$(K_HANDOFF_DIR)/south_edge.txt: $(K_EDGE)
	mkdir -p $(@D)
	cp $< $@

$(K_HANDOFF_WORK)/check.txt: $(K_HANDOFF_FILES) $(K_FINAL)/fru.def flow/handoff_check_lib.tcl flow/handoff_check.tcl
	rm -f $@.new
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(K_HANDOFF_DIR) \
	    sta -no_init -no_splash -exit flow/handoff_check_lib.tcl >> $@.new 2>&1 || { cat $@.new; exit 1; }; \
	done
	HANDOFF_DIR=$(K_HANDOFF_DIR) HANDOFF_DEF=$(K_FINAL)/fru.def HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  tclsh flow/handoff_check.tcl >> $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# The LEF's pins must stand where the edge table puts them, and the pin order must be 1.0's. The
# fault cases move a pin, put one on the other layer or on the wrong edge, and change the order.
$(K_HANDOFF_WORK)/pins.txt: $(K_HANDOFF_DIR)/fru.lef $(K_HANDOFF_DIR)/fru.pin_order $(K_EDGE) flow/fru.pin_order \
  tests/cases/handoff/pins_equal.py tests/cases/handoff/pins_table.sh
	tests/cases/handoff/pins_table.sh $(K_EDGE) $(K_HANDOFF_DIR)/fru.lef $(K_HANDOFF_DIR)/fru.pin_order \
	  flow/fru.pin_order $(K_HANDOFF_WORK)/pins_table > $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# The consumer test on the committed views of the derivative, at 943 ps, with the router's edge at
# the table's positions.
$(K_HANDOFF_WORK)/consumer.txt: $(addprefix $(K_COMMITTED)/,fru.lef fru_SS.lib.gz fru_FF.lib.gz fru.pin_order) \
  $(K_EDGE) $(wildcard tests/cases/handoff/*)
	mkdir -p $(@D)
	OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/handoff/run.sh $(K_COMMITTED)/fru.lef $(K_COMMITTED)/fru_SS.lib.gz \
	  $(K_COMMITTED)/fru_FF.lib.gz $(K_COMMITTED)/fru.pin_order $(K_HANDOFF_WORK)/consumer 943 $(K_EDGE) > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

handoff_2k: $(K_HANDOFF_WORK)/check.txt $(K_HANDOFF_WORK)/consumer.txt $(K_HANDOFF_WORK)/pins.txt

update_handoff_2k: $(K_HANDOFF_WORK)/check.txt
	mkdir -p $(K_COMMITTED)
	cp $(addprefix $(K_HANDOFF_DIR)/,$(COMMITTED_VIEWS) south_edge.txt) $(K_COMMITTED)/

# doc/fru_2k_units.png, the derivative's placement coloured by unit, doc/fru_2k_layout.png,
# its routed wires, and its Vt mix.
picture_2k: $(K_FINAL)/fru.def scripts/unit_map.py scripts/layout_picture.tcl
	python3 scripts/unit_map.py $(K_FINAL)/fru.def doc/fru_2k_units.png 12
	mkdir -p $(K_BUILD)/picture
	PICTURE_DEF=$(K_FINAL)/fru.def PICTURE_DIR=$(K_BUILD)/picture QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(K_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(K_BUILD)/picture.log; exit 1; }
	cp $(K_BUILD)/picture/fru_layout.png doc/fru_2k_layout.png

# The derivative's drop map, from the per-pin voltages of its last whole sign-off run.
drop_map_2k: build/signoff/fru_2k/ir/VDD.voltage.csv scripts/drop_map.py
	python3 scripts/drop_map.py $< power doc/fru_2k_ir_drop_vdd.png

vt_mix_2k: $(K_FINAL)/fru.def scripts/vt_mix.py
	python3 scripts/vt_mix.py $< > $(K_BUILD)/vt_mix.txt
	cat $(K_BUILD)/vt_mix.txt
