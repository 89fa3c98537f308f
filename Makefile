# Sibia-NR build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

TOP = sibia_nr
RTL = $(sort $(wildcard rtl/*.v))
MACROS = fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64
MACRO_MODELS = $(addprefix tb/models/,$(addsuffix .v,$(MACROS)))
BENCH = tb/sibia_nr_tb.sv
BENCH_TOP = sibia_nr_tb
CONFIG = signoff/sibia_nr.toml
CONFIG_GRADE = signoff/sibia_nr_1g25.toml

# Build folders
STAMP_DIR = build/stamps
SYN_DIR = build/syn
SIM_DIR = build/sim
SIM_CELLS = build/sim/asap7_icg_L.v
CI_DIR = build/ci
EQ_DIR = $(CI_DIR)/equivalence

# Core period and crossing bound, in ps, that synthesis and layout build for.
# The 1.25 GHz grade's period; the 1.1 GHz configuration signs off the same
# layout at 909 ps.
CORE_PERIOD = 800
CROSSING_BOUND = 800
export CORE_PERIOD CROSSING_BOUND

# Names shared with the layout stages
NETLIST = $(SYN_DIR)/$(TOP).v
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc
PNR_DIR = build/pnr
TOOL_THREADS = 4
LAYOUT_THREADS = 4
PLACED_DEF ?= $(PNR_DIR)/place/$(TOP).def
PLACED_NETLIST ?= $(PNR_DIR)/place/$(TOP).v
EQ_NETLIST = $(PLACED_NETLIST)

.PHONY: all model cases sim proof_busy synth units equivalence early rtl_checks ci signoff clean FORCE
all: synth

# Content stamps
# A stamp is rewritten only when the content of its files changes, so a
# fresh checkout does not redo stages whose inputs are the same.
STAMP_FILES_rtl = $(RTL) $(MACRO_MODELS)
STAMP_FILES_synth = tools/synth.tcl tools/tools.mk $(SDC_FUNC)
STAMP_VARS_synth = CORE_PERIOD=$(CORE_PERIOD) CROSSING_BOUND=$(CROSSING_BOUND)
STAMP_FILES_bench = $(BENCH) $(wildcard tests/cases/*/*)

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_FILES_$*); echo "$(STAMP_VARS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

include tools/tools.mk
-include flow/flow.mk
FINAL_TARGETS ?= final handoff

# The placement stage writes its DEF and netlist beside its database
$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/place/$(TOP).odb ;

# Reference model and test cases
model cases:
	python3 tests/gen_cases.py

# One bench run in the simulator
sim: $(SIM_DIR)/bench.log

$(SIM_CELLS): scripts/sim_cells.sh
	scripts/sim_cells.sh

# Proof that the line buffer's busy term is never the only one high
PROOF_DIR = build/proofs

proof_busy:
	mkdir -p $(PROOF_DIR)
	cd tests/proofs && sby -f -d ../../$(PROOF_DIR)/front_busy front_busy.sby

# Synthesis
synth: $(NETLIST)

units: $(SYN_DIR)/units/units.log

# Equivalence of the placed netlist with the RTL
equivalence: $(EQ_DIR)/pass

# Run the sign-off command without the flow's period, so that each
# configuration's constraints read only the period that it sets itself
SIGNOFF = env -u CORE_PERIOD -u CROSSING_BOUND signoff

# Constraints and taps on the placed design, both configurations side by side
EARLY_CONFIGS = sibia_nr sibia_nr_1g25

early: $(PLACED_DEF)
	mkdir -p $(CI_DIR)
	pids=""; \
	for name in $(EARLY_CONFIGS); do \
	  echo "early: $$name"; \
	  $(SIGNOFF) run signoff/$$name.toml -j $(TOOL_THREADS) --early $(PLACED_DEF) --out $(CI_DIR)/early_$$name \
	    > $(CI_DIR)/early_$$name.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(EARLY_CONFIGS); do cat $(CI_DIR)/early_$$name.log; done; \
	exit $$status

# Sign-off checks on the sources
CI_ONLY = lock,design,bench,coverage,mutants

rtl_checks:
	$(SIGNOFF) run $(CONFIG) -j $(TOOL_THREADS) --only $(CI_ONLY) --out $(CI_DIR)/rtl

# Continuous integration
# The source checks run beside the layout checks, two jobs of four threads.
# Every check runs even when an earlier one fails, but those that need the
# placed design are counted as failed without running once placement fails.
# The four-state bench run goes first, because the sign-off command's bench
# reads unknown and undriven nets as 0.
CI_CHECKS = sim place equivalence early check_floorplan
CI_NEEDS_PLACE = equivalence early check_floorplan

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results $(CI_DIR)/rtl_checks.result
	@echo "ci: rtl_checks in the background, log in $(CI_DIR)/rtl_checks.log"
	@( start=$$(date +%s); \
	  if $(MAKE) --no-print-directory rtl_checks > $(CI_DIR)/rtl_checks.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result rtl_checks $$(( $$(date +%s) - start ))" > $(CI_DIR)/rtl_checks.result ) & \
	placed=1; \
	for check in $(CI_CHECKS); do \
	  start=$$(date +%s); \
	  if [ $$placed = 0 ] && [[ " $(CI_NEEDS_PLACE) " == *" $$check "* ]]; then \
	    echo "ci: $$check not run, placement failed"; \
	    echo "FAIL $$check 0" >> $(CI_DIR)/results; \
	    continue; \
	  fi; \
	  echo "ci: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; fi; \
	  if [ $$check = place ] && [ $$result = FAIL ]; then placed=0; fi; \
	  echo "ci: $$check $$result in $$(( $$(date +%s) - start )) s"; \
	  echo "$$result $$check $$(( $$(date +%s) - start ))" >> $(CI_DIR)/results; \
	done; \
	wait; \
	cat $(CI_DIR)/rtl_checks.log; \
	if [ -f $(CI_DIR)/rtl_checks.result ]; then cat $(CI_DIR)/rtl_checks.result >> $(CI_DIR)/results; \
	else echo "FAIL rtl_checks 0" >> $(CI_DIR)/results; fi; \
	echo "ci: rtl_checks $$(cut -d' ' -f1 $(CI_DIR)/rtl_checks.result 2>/dev/null || echo FAIL)"; \
	! grep -q '^FAIL' $(CI_DIR)/results

# Project checks beside the sign-off command
# The scan shift runs on the final netlist, with its hold and tree buffers.
SIGNOFF_SCRIPTS = scan_sim_final sim proof_busy toggle_coverage vt_share check_final_floorplan check_m7_tracks clock_report port_hold
SCRIPTS_DIR = build/signoff_scripts

SIGNOFF_POWER = build/signoff/$(TOP)/power/instances.tsv

.PHONY: signoff_scripts scan_sim_final vt_share check_final_floorplan hold_buffers

scan_sim_final: $(FINAL_DIR)/sibia_nr.v $(PNR_DIR)/order/chains.txt
	$(MAKE) --no-print-directory scan_sim STITCH_NETLIST=$(FINAL_DIR)/sibia_nr.v CHAIN_MAP=$(PNR_DIR)/order/chains.txt \
	  SCAN_DIR=build/scan_final

vt_share: $(PNR_DIR)/final.def
	$(PYTHON) scripts/vt_share.py --def $<

check_final_floorplan: $(PNR_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $< \
	  --flow flow/flow.mk --limits signoff/sibia_nr.limits.toml --platform $(PLATFORM_DIR)

# Count the hold-repair buffers by class, with their area and share of the sign-off run's power
hold_buffers: $(FINAL_DIR)/sibia_nr.v
	$(PYTHON) scripts/hold_buffers.py --netlist $< --power $(SIGNOFF_POWER) --platform $(PLATFORM_DIR) \
	  --out runs/hold_buffers.txt

# Trace the hold buffers to their causes on the stage databases in HOLD_CAUSE_DIR.
# Each timed session reads one corner; the FF and SS sessions run side by side.
# The tree stage's design ahead of hold repair and after it, and the chain map
# that it holds, are the order and hold stages' here; release 1.0 kept them as
# cts/sibia_nr_prehold.odb, cts/sibia_nr.odb and stitch/chains.txt.
HOLD_CAUSE_DIR ?= $(PNR_DIR)
HOLD_CAUSE_OUT ?= build/hold_cause
HOLD_CAUSE_THREADS = 4
HOLD_CAUSE_TREE = order/sibia_nr.odb
HOLD_CAUSE_TREE_HELD = hold/sibia_nr.odb
HOLD_CAUSE_CHAINS = order/chains.txt
HOLD_CAUSE_INPUTS = $(HOLD_CAUSE_TREE) $(HOLD_CAUSE_TREE_HELD) route/sibia_nr_prehold.odb route/sibia_nr.odb \
	final/sibia_nr.odb final/sibia_nr.spef $(HOLD_CAUSE_CHAINS)

# Run one session: $(1) the output name, $(2) the database, $(3) the corner, $(4) the wires
define hold_cause_session
echo "hold_cause: $(1) at $(3)"; \
HOLD_CAUSE_ODB=$(HOLD_CAUSE_DIR)/$(2) HOLD_CAUSE_CORNER=$(3) HOLD_CAUSE_WIRES=$(4) \
  HOLD_CAUSE_CHAINS=$(HOLD_CAUSE_DIR)/$(HOLD_CAUSE_CHAINS) HOLD_CAUSE_SPEF=$(HOLD_CAUSE_DIR)/final/sibia_nr.spef \
  HOLD_CAUSE_PREFIX=$(HOLD_CAUSE_OUT)/$(1)_$(3) THREADS=$(HOLD_CAUSE_THREADS) \
  $(PNR) scripts/hold_cause.tcl > $(HOLD_CAUSE_OUT)/$(1)_$(3).log 2>&1 || \
  { tail -n 5 $(HOLD_CAUSE_OUT)/$(1)_$(3).log; echo "hold_cause: $(1) at $(3) failed"; exit 1; }
endef

.PHONY: hold_cause
hold_cause:
	@for file in $(HOLD_CAUSE_INPUTS); do \
	  test -s $(HOLD_CAUSE_DIR)/$$file || { echo "hold_cause: no $(HOLD_CAUSE_DIR)/$$file"; exit 1; }; \
	done
	mkdir -p $(HOLD_CAUSE_OUT)
	rm -f $(HOLD_CAUSE_OUT)/*.tsv $(HOLD_CAUSE_OUT)/*.log $(HOLD_CAUSE_OUT)/*.rpt $(HOLD_CAUSE_OUT)/hold_cause.txt
	@( $(call hold_cause_session,final,final/sibia_nr.odb,ff,spef); \
	  $(call hold_cause_session,cts_prehold,$(HOLD_CAUSE_TREE),ff,placement); \
	  $(call hold_cause_session,route_prehold,route/sibia_nr_prehold.odb,ff,global_route); \
	  $(call hold_cause_session,cts,$(HOLD_CAUSE_TREE_HELD),none,none) ) & first=$$!; \
	( $(call hold_cause_session,final,final/sibia_nr.odb,ss,spef); \
	  $(call hold_cause_session,cts_prehold,$(HOLD_CAUSE_TREE),ss,placement); \
	  $(call hold_cause_session,route_prehold,route/sibia_nr_prehold.odb,ss,global_route); \
	  $(call hold_cause_session,route,route/sibia_nr.odb,none,none) ) & second=$$!; \
	status=0; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	exit $$status
	@grep -h '^hold cause: ' $(HOLD_CAUSE_OUT)/*.log
	$(PYTHON) scripts/hold_cause.py --folder $(HOLD_CAUSE_OUT) --sdc $(SDC_FUNC) --out $(HOLD_CAUSE_OUT)/hold_cause.txt

# Run every project check, log each, and fail at the end if any failed
signoff_scripts:
	@mkdir -p $(SCRIPTS_DIR)
	@rm -f $(SCRIPTS_DIR)/results
	@for check in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff_scripts: $$check"; \
	  if $(MAKE) --no-print-directory $$check > $(SCRIPTS_DIR)/$$check.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  tail -n 3 $(SCRIPTS_DIR)/$$check.log; \
	  echo "$$result $$check" | tee -a $(SCRIPTS_DIR)/results; \
	done
	@! grep -q '^FAIL' $(SCRIPTS_DIR)/results

# Full rebuild and sign-off
# The project's checks run first, so that the sign-off command's planted faults
# find their built files. The hold buffer count reads the command's power table.
# SIGNOFF_FLAGS takes --release or --record.
SIGNOFF_FLAGS =

signoff: $(NETLIST) $(FINAL_TARGETS)
	status=0; \
	$(MAKE) --no-print-directory signoff_scripts || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(CONFIG_GRADE) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory hold_buffers || status=1; \
	exit $$status

clean:
	rm -rf $(STAMP_DIR) $(SYN_DIR) $(SIM_DIR) $(CI_DIR) $(PNR_DIR)
