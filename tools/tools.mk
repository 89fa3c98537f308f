# Tool commands and the rules that run them

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Installed tools
TOOL_COMMANDS = signoff gatesyn laypnr eqcheck poppy

.PHONY: tools_check
tools_check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
	@echo "tools: $(TOOL_COMMANDS) are installed"

# Synthesis
SYN = gatesyn
SYN_SCRIPT = tools/synth.tcl

$(NETLIST): $(STAMP_DIR)/rtl.sum $(STAMP_DIR)/synth.sum
	mkdir -p $(SYN_DIR)
	$(SYN) $(SYN_SCRIPT) $(SYN_DIR) $(RTL) 2>&1 | tee $(SYN_DIR)/synth.log

# Cell counts by unit
# This run keeps the parts and units apart, so its netlist is for counting
# only and never goes to layout.
UNIT_MODULES = nr_front nr_transform nr_back nr_control axis_in line_buffer block_match patch_fetch \
	nr_sequencer dct_fwd group_filter dct_inv aggregate normalize axis_out apb_slave apb_crossing nr_regs

$(SYN_DIR)/units/units.log: $(STAMP_DIR)/rtl.sum $(STAMP_DIR)/synth.sum
	mkdir -p $(SYN_DIR)/units
	SYNTH_KEEP="$(UNIT_MODULES)" $(SYN) $(SYN_SCRIPT) $(SYN_DIR)/units $(RTL) 2>&1 | tee $@.new
	mv $@.new $@

# Simulation
SIM = poppy sim
SIM_FLAGS = --threads $(TOOL_THREADS) --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1
SIM_TEST ?= +test=basic

$(SIM_DIR)/bench.log: $(STAMP_DIR)/rtl.sum $(STAMP_DIR)/bench.sum $(SIM_CELLS)
	mkdir -p $(SIM_DIR)
	$(SIM) $(SIM_FLAGS) $(RTL) $(MACRO_MODELS) $(SIM_CELLS) $(BENCH) $(SIM_TEST) 2>&1 | tee $@.new
	tail -n 1 $@.new | grep -qx 'BENCH PASS'
	mv $@.new $@

# Toggle coverage
# The simulator's front end writes coverage files without points, so
# Verilator builds and runs the bench for this figure. The older Verilator
# in /usr/bin is not used.
VERILATOR = verilator
VERILATOR_COVERAGE = verilator_coverage
VERILATOR_VERSION = 5.046
TOGGLE_DIR = build/toggle_coverage
TOGGLE_FLAGS = --binary --timing --timescale 1ns/1ps --coverage-toggle -j $(TOOL_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP)
TOGGLE_LIMIT = 85

.PHONY: toggle_coverage
toggle_coverage: $(TOGGLE_DIR)/coverage.dat
	python3 scripts/toggle_coverage.py --dut $(BENCH_TOP).dut $(addprefix --exclude ,$(MACRO_MODELS) $(SIM_CELLS)) \
	  --limit $(TOGGLE_LIMIT) $<

$(TOGGLE_DIR)/obj/bench: $(STAMP_DIR)/rtl.sum $(STAMP_DIR)/bench.sum $(SIM_CELLS)
	$(VERILATOR) --version | grep -q '^Verilator $(VERILATOR_VERSION) '
	rm -rf $(TOGGLE_DIR)/obj
	mkdir -p $(TOGGLE_DIR)
	$(VERILATOR) $(TOGGLE_FLAGS) --Mdir $(TOGGLE_DIR)/obj -o bench \
	  $(RTL) $(MACRO_MODELS) $(SIM_CELLS) $(BENCH) > $(TOGGLE_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(TOGGLE_DIR)/build.log; exit 1; }
	tail -n 3 $(TOGGLE_DIR)/build.log

# Run every bench test with its own coverage file, then merge them
$(TOGGLE_DIR)/coverage.dat: $(TOGGLE_DIR)/obj/bench design.json
	rm -rf $(TOGGLE_DIR)/runs
	mkdir -p $(TOGGLE_DIR)/runs
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d + | tr ' =' '_-'); \
	  echo "toggle_coverage: run $$plusargs"; \
	  log=$(TOGGLE_DIR)/runs/$$name.log; \
	  if ! $(TOGGLE_DIR)/obj/bench $$plusargs +verilator+coverage+file+$(TOGGLE_DIR)/runs/$$name.dat \
	      < /dev/null > $$log 2>&1 || ! grep -qx 'BENCH PASS' $$log; then \
	    tail -n 5 $$log; \
	    echo "toggle_coverage: FAIL $$plusargs"; \
	    exit 1; \
	  fi; \
	  grep -h 'walltime' $$log; \
	done
	$(VERILATOR_COVERAGE) --write $@ $(TOGGLE_DIR)/runs/*.dat

# Equivalence
# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/.
EQ = eqcheck
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)
EQ_WALL_S = 1800

STAMP_FILES_equivalence = tools/eqcheck_job.py tools/tools.mk

$(EQ_DIR)/pass: $(EQ_NETLIST) $(STAMP_DIR)/rtl.sum $(STAMP_DIR)/equivalence.sum
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYN) ref --top $(TOP) --threads $(TOOL_THREADS) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(MACROS)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) $(MACRO_MODELS)
	python3 tools/eqcheck_job.py --top $(TOP) --netlist $(EQ_NETLIST) --folder $(EQ_DIR) \
	  --hints $(SYN_DIR)/stages --threads $(TOOL_THREADS) --wall $(EQ_WALL_S) $(EQ_LIBS)
	cd "$$(realpath $(EQ_DIR))" && $(EQ) --config job.yaml 2>&1 | tee eqcheck.log
	touch $@

# Place and route
PNR = laypnr -no_init -no_splash -exit

# Scan shift simulation of the stitched netlist
# The bench is written from the chain map and the stitched netlist.
# SCAN_SIM_NETLIST may name another copy of that netlist to shift through it,
# and CHAIN_MAP the map of a later stage that reorders the chains.
SCAN_DIR = build/scan
STITCH_NETLIST = $(PNR_DIR)/stitch/$(TOP).v
CHAIN_MAP = $(PNR_DIR)/stitch/chains.txt
SCAN_SIM_NETLIST ?= $(STITCH_NETLIST)
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

.PHONY: scan_sim
scan_sim: $(SCAN_DIR)/scan_sim.log

$(SCAN_DIR)/scan_shift_tb.sv $(SCAN_DIR)/cells.v &: scripts/scan_shift_bench.py $(CHAIN_MAP) $(STITCH_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift_bench.py --chains $(CHAIN_MAP) --netlist $(STITCH_NETLIST) \
	  --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out-dir $(SCAN_DIR) $(SCAN_LIBS)

$(SCAN_DIR)/scan_sim.log: $(SCAN_DIR)/scan_shift_tb.sv $(SCAN_DIR)/cells.v $(SCAN_SIM_NETLIST) $(MACRO_MODELS)
	$(SIM) --threads $(TOOL_THREADS) -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed 1 \
	  $(SCAN_DIR)/scan_shift_tb.sv $(SCAN_SIM_NETLIST) $(SCAN_DIR)/cells.v $(MACRO_MODELS) 2>&1 | tee $@.new
	tail -n 1 $@.new | grep -qx 'SCAN SHIFT PASS'
	mv $@.new $@
