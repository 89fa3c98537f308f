# Layout stages

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= build/syn/sibia_nr.v
SDC_FUNC ?= constraints/func.sdc
PNR_DIR ?= build/pnr
LAYOUT_THREADS ?= 8
PYTHON ?= python3

export PLATFORM_DIR NETLIST SDC_FUNC
export BUILD_DIR = $(PNR_DIR)
export THREADS = $(LAYOUT_THREADS)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60

# Cell area that sizes the outline, frozen at the routed cells and taps of run route-01
OUTLINE_CELL_AREA ?= 21000
export OUTLINE_CELL_AREA

# Run one layout stage, keeping its log beside its database
define run_stage
	mkdir -p $(PNR_DIR)/$(1)
	bash -o pipefail -c '$(PNR) flow/$(2).tcl 2>&1 | tee $(PNR_DIR)/$(1)/$(2).log'
endef

.PHONY: floorplan scan pdn place stitch check_floorplan layout_picture

floorplan: $(PNR_DIR)/floorplan/sibia_nr.odb
scan: $(PNR_DIR)/scan/sibia_nr.odb
pdn: $(PNR_DIR)/pdn/sibia_nr.odb
place: $(PNR_DIR)/place/sibia_nr.odb
stitch: $(PNR_DIR)/stitch/sibia_nr.odb

$(PNR_DIR)/floorplan/sibia_nr.odb: flow/floorplan.tcl flow/common.tcl flow/corner.tcl views/sibia_nr.lef $(NETLIST)
	$(call run_stage,floorplan,floorplan)

$(PNR_DIR)/scan/sibia_nr.odb: flow/scan_swap.tcl flow/common.tcl flow/corner.tcl $(PNR_DIR)/floorplan/sibia_nr.odb
	$(call run_stage,scan,scan_swap)

$(PNR_DIR)/pdn/sibia_nr.odb: flow/pdn.tcl flow/common.tcl flow/corner.tcl $(PNR_DIR)/scan/sibia_nr.odb
	$(call run_stage,pdn,pdn)

$(PNR_DIR)/place/sibia_nr.odb: flow/place.tcl flow/checks.tcl flow/common.tcl flow/corner.tcl $(SDC_FUNC) $(PNR_DIR)/pdn/sibia_nr.odb
	$(call run_stage,place,place)

$(PNR_DIR)/stitch/sibia_nr.odb: flow/scan_stitch.tcl flow/chain_map.tcl flow/checks.tcl flow/common.tcl flow/corner.tcl $(SDC_FUNC) $(PNR_DIR)/place/sibia_nr.odb
	$(call run_stage,stitch,scan_stitch)

# The stitch stage writes its netlist and chain map beside its database
$(PNR_DIR)/stitch/sibia_nr.v $(PNR_DIR)/stitch/chains.txt: $(PNR_DIR)/stitch/sibia_nr.odb ;

check_floorplan: $(PNR_DIR)/place/sibia_nr.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/place/sibia_nr.def \
	  --flow flow/flow.mk --limits signoff/sibia_nr.limits.toml --platform $(PLATFORM_DIR)

# Keep a committed picture small, 800 pixels wide in 64 colours.
# The picture is drawn at twice that, since the viewer leaves out cells that
# come out smaller than a few pixels.
PICTURE_COLORS = 64

layout_picture: $(PNR_DIR)/place/sibia_nr.odb
	LAYOUT_DEF=$(PNR_DIR)/place/sibia_nr.def LAYOUT_PNG=runs/sibia_nr_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl
	convert runs/sibia_nr_placed.png -strip -resize 800x -colors $(PICTURE_COLORS) PNG8:runs/sibia_nr_placed.png
	ls -l runs/sibia_nr_placed.png

# Clock tree, routing and the final design
# Only one of these runs at a time, so each takes eight threads.
.PHONY: cts order hold route final check_m7_tracks clock_report port_hold views handoff layout_picture_routed

ROUTE_THREADS = 8
FINAL_DIR = $(PNR_DIR)/final
VIEWS_DIR = $(PNR_DIR)/views
HANDOFF_DIR = build/handoff

cts: $(PNR_DIR)/cts/sibia_nr.odb
order: $(PNR_DIR)/order/sibia_nr.odb
hold: $(PNR_DIR)/hold/sibia_nr.odb
route: $(PNR_DIR)/route/sibia_nr.odb
final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds check_m7_tracks

$(PNR_DIR)/cts/sibia_nr.odb: THREADS = $(ROUTE_THREADS)
$(PNR_DIR)/cts/sibia_nr.odb: flow/cts.tcl flow/report.tcl flow/checks.tcl flow/common.tcl flow/corner.tcl $(SDC_FUNC) \
  $(PNR_DIR)/stitch/sibia_nr.odb
	$(call run_stage,cts,cts)

# Scan order along the tree, ahead of hold repair
$(PNR_DIR)/order/sibia_nr.odb: THREADS = $(ROUTE_THREADS)
$(PNR_DIR)/order/sibia_nr.odb: flow/scan_order.tcl flow/chain_map.tcl flow/report.tcl flow/checks.tcl flow/common.tcl flow/corner.tcl $(SDC_FUNC) \
  $(PNR_DIR)/cts/sibia_nr.odb $(PNR_DIR)/stitch/chains.txt
	$(call run_stage,order,scan_order)

# The order stage writes its netlist and chain map beside its database
$(PNR_DIR)/order/sibia_nr.v $(PNR_DIR)/order/chains.txt: $(PNR_DIR)/order/sibia_nr.odb ;

$(PNR_DIR)/hold/sibia_nr.odb: THREADS = $(ROUTE_THREADS)
$(PNR_DIR)/hold/sibia_nr.odb: flow/hold.tcl flow/hold_edge.tcl flow/report.tcl flow/checks.tcl flow/common.tcl flow/corner.tcl \
  $(SDC_FUNC) $(PNR_DIR)/order/sibia_nr.odb
	$(call run_stage,hold,hold)

$(PNR_DIR)/route/sibia_nr.odb: THREADS = $(ROUTE_THREADS)
$(PNR_DIR)/route/sibia_nr.odb: flow/route.tcl flow/hold_edge.tcl flow/report.tcl flow/checks.tcl flow/common.tcl flow/corner.tcl \
  $(SDC_FUNC) $(PNR_DIR)/hold/sibia_nr.odb
	$(call run_stage,route,route)

# Timing repair on the routed design
# The wires are extracted as sign-off extracts them, by OpenROAD from the DEF,
# and each corner is judged in a session of its own, two side by side. The
# repair stage passes the routed design on unchanged when neither corner
# misses, and the repaired design must then judge clean at both.
ECO_DIR = $(PNR_DIR)/eco
ECO_JUDGE_THREADS = 4
EXTRACT = openroad -no_init -no_splash -threads 1 -exit

.PHONY: eco
eco: $(ECO_DIR)/repaired_ss.tsv

# Extract a routed DEF: $(1) the DEF, $(2) the SPEF
define extract
	{ mkdir -p $(ECO_DIR) && ECO_DEF=$(1) ECO_SPEF=$(2) $(EXTRACT) flow/eco_extract.tcl > $(2:.spef=_extract.log) 2>&1 && \
	  tail -n 1 $(2:.spef=_extract.log); } || { tail -n 20 $(2:.spef=_extract.log); exit 1; }
endef

# Judge a design at SS and FF side by side: $(1) the database, $(2) the SPEF, $(3) the reports' stem,
# $(4) the core period and crossing bound in ps
define judge
	pids=""; \
	for corner in ss ff; do \
	  CORE_PERIOD=$(4) CROSSING_BOUND=$(4) \
	  ECO_CORNER=$$corner ECO_ODB=$(1) ECO_SPEF=$(2) ECO_REPORT=$(3)_$$corner.tsv THREADS=$(ECO_JUDGE_THREADS) \
	    $(PNR) flow/eco_judge.tcl > $(3)_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^eco judge: ' $(3)_ss.log $(3)_ff.log; \
	exit $$status
endef

$(ECO_DIR)/routed.spef: flow/eco_extract.tcl flow/kit_views.tcl $(PNR_DIR)/route/sibia_nr.odb
	$(call extract,$(PNR_DIR)/route/sibia_nr.def,$@)

$(ECO_DIR)/routed_ss.tsv $(ECO_DIR)/routed_ff.tsv &: flow/eco_judge.tcl flow/hold_edge.tcl flow/corner.tcl $(SDC_FUNC) \
  $(ECO_DIR)/routed.spef
	$(call judge,$(PNR_DIR)/route/sibia_nr.odb,$(ECO_DIR)/routed.spef,$(ECO_DIR)/routed,$(CORE_PERIOD))

# A design passed on unchanged is a copy of the routed files, whose dates are
# older than the judgement's: the stage's outputs are dated after the stage,
# to the nanosecond, so that the next make finds them up to date.
$(ECO_DIR)/sibia_nr.odb: THREADS = $(ROUTE_THREADS)
$(ECO_DIR)/sibia_nr.odb: flow/eco.tcl flow/hold_edge.tcl flow/report.tcl flow/checks.tcl flow/common.tcl flow/corner.tcl $(SDC_FUNC) \
  $(ECO_DIR)/routed_ss.tsv $(ECO_DIR)/routed_ff.tsv
	$(call run_stage,eco,eco)
	touch $(ECO_DIR)/sibia_nr.odb $(ECO_DIR)/sibia_nr.def $(ECO_DIR)/sibia_nr.v $(ECO_DIR)/changes.txt

$(ECO_DIR)/sibia_nr.def $(ECO_DIR)/changes.txt: $(ECO_DIR)/sibia_nr.odb ;

# Reuse the routed wires when the stage changed nothing
$(ECO_DIR)/repaired.spef: flow/eco_extract.tcl flow/kit_views.tcl $(ECO_DIR)/sibia_nr.odb
	if [ "$$(cat $(ECO_DIR)/changes.txt)" = unchanged ]; then \
	  cp $(ECO_DIR)/routed.spef $@; \
	else \
	  $(strip $(call extract,$(ECO_DIR)/sibia_nr.def,$@)); \
	fi

# Period of the repair gate
# The gate judges at the period that the flow is built for. Only once the
# 1.25 GHz grade is declared missed (GRADE_MISSED = yes) does it judge at the
# 1.1 GHz period, so that the final design and views are still written; the
# grade's misses are then judged and printed beside it, and listed as open.
GRADE_MISSED = no
GATE_PERIOD = $(if $(filter yes,$(GRADE_MISSED)),909,$(CORE_PERIOD))
STAMP_FILES_gate = flow/eco_judge.tcl
STAMP_VARS_gate = GATE_PERIOD=$(GATE_PERIOD) CORE_PERIOD=$(CORE_PERIOD)

# Judge the repaired design, and fail on any miss left at either corner
$(ECO_DIR)/repaired_ss.tsv $(ECO_DIR)/repaired_ff.tsv &: flow/eco_judge.tcl flow/hold_edge.tcl flow/corner.tcl $(SDC_FUNC) \
  $(ECO_DIR)/repaired.spef $(STAMP_DIR)/gate.sum
	@echo "eco: the gate judges at $(GATE_PERIOD) ps"
	$(call judge,$(ECO_DIR)/sibia_nr.odb,$(ECO_DIR)/repaired.spef,$(ECO_DIR)/repaired,$(GATE_PERIOD))
	$(if $(filter-out $(CORE_PERIOD),$(GATE_PERIOD)),@echo "eco: the grade is declared missed; its figures at $(CORE_PERIOD) ps follow")
	$(if $(filter-out $(CORE_PERIOD),$(GATE_PERIOD)),$(call judge,$(ECO_DIR)/sibia_nr.odb,$(ECO_DIR)/repaired.spef,$(ECO_DIR)/repaired_grade,$(CORE_PERIOD)))
	awk -F '\t' '{ lines++ } NF != 4 || $$4 !~ /^[0-9]+$$/ { print "eco: unreadable line: " $$0; bad = 1 } \
	  $$4 > 0 { print "eco: " $$2 " miss left at " $$1 ": " $$4; bad = 1 } \
	  END { if (lines != 10) { print "eco: " lines " figures, 10 expected"; bad = 1 } exit bad }' \
	  $(ECO_DIR)/repaired_ss.tsv $(ECO_DIR)/repaired_ff.tsv

$(FINAL_DIR)/sibia_nr.odb: THREADS = $(ROUTE_THREADS)
$(FINAL_DIR)/sibia_nr.odb: flow/final.tcl flow/report.tcl flow/checks.tcl flow/common.tcl flow/corner.tcl $(SDC_FUNC) \
  $(ECO_DIR)/sibia_nr.odb $(ECO_DIR)/repaired_ss.tsv $(ECO_DIR)/repaired_ff.tsv
	$(call run_stage,final,final)

$(FINAL_DIR)/sibia_nr.def $(FINAL_DIR)/sibia_nr.v $(FINAL_DIR)/sibia_nr.spef: $(FINAL_DIR)/sibia_nr.odb ;

$(PNR_DIR)/final.def: $(FINAL_DIR)/sibia_nr.def
	cp $< $@

# Stream the GDS, with the cells' layouts merged in
$(PNR_DIR)/final.gds: flow/merge_gds.py $(FINAL_DIR)/sibia_nr.def
	$(PYTHON_EXE) flow/merge_gds.py --def $(FINAL_DIR)/sibia_nr.def --platform $(PLATFORM_DIR) \
	  --out $(FINAL_DIR)/sibia_nr.gds 2>&1 | tee $(FINAL_DIR)/merge_gds.log
	cp $(FINAL_DIR)/sibia_nr.gds $@

# Check that no wire sits on a reserved M7 track
check_m7_tracks: $(FINAL_DIR)/sibia_nr.def
	$(PYTHON) scripts/check_m7_tracks.py --def $< --platform $(PLATFORM_DIR) \
	  --report $(FINAL_DIR)/m7_tracks.rpt --summary runs/m7_tracks.txt

# Skew and insertion delay per clock, SS and FF, one corner per session
clock_report: flow/corner.tcl scripts/clock_report.tcl $(FINAL_DIR)/sibia_nr.odb $(FINAL_DIR)/sibia_nr.spef
	for corner in ss ff; do \
	  CLOCK_CORNER=$$corner CLOCK_REPORT=$(FINAL_DIR)/clock_$$corner.rpt $(PNR) scripts/clock_report.tcl \
	    2>&1 | tee $(FINAL_DIR)/clock_report_$$corner.log || exit 1; \
	done
	cat $(FINAL_DIR)/clock_ss.rpt $(FINAL_DIR)/clock_ff.rpt > runs/clock_report.txt

# Hold from every input port at FF, first with the specified port driver, then
# with an ideal edge, one session each. The second session judges both.
PORT_HOLD_ODB ?= $(FINAL_DIR)/sibia_nr.odb
PORT_HOLD_SPEF ?= $(FINAL_DIR)/sibia_nr.spef
PORT_HOLD_SDC ?= $(SDC_FUNC)
PORT_HOLD_DIR ?= $(FINAL_DIR)
PORT_HOLD_SUMMARY ?= runs/port_hold.txt

port_hold: flow/corner.tcl scripts/port_hold.tcl $(PORT_HOLD_ODB) $(PORT_HOLD_SPEF) $(PORT_HOLD_SDC)
	mkdir -p $(PORT_HOLD_DIR)
	for driver in specified ideal; do \
	  PORT_HOLD_DRIVER=$$driver PORT_HOLD_ODB=$(PORT_HOLD_ODB) PORT_HOLD_SPEF=$(PORT_HOLD_SPEF) \
	    PORT_HOLD_SDC=$(PORT_HOLD_SDC) PORT_HOLD_DIR=$(PORT_HOLD_DIR) PORT_HOLD_SUMMARY=$(PORT_HOLD_SUMMARY) \
	    $(PNR) scripts/port_hold.tcl 2>&1 | tee $(PORT_HOLD_DIR)/port_hold_$$driver.log || exit 1; \
	done

# Hand-off views: LEF, netlist and SDC in one session, then Liberty one corner per session
# The Liberty models' constraints leave out the port drivers, which the top brings itself.
$(VIEWS_DIR)/sibia_nr_views.sdc: $(SDC_FUNC)
	mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell $< > $@

$(VIEWS_DIR)/sibia_nr.lef: flow/views.tcl flow/common.tcl flow/corner.tcl $(SDC_FUNC) $(FINAL_DIR)/sibia_nr.odb
	$(call run_stage,views,views)

$(VIEWS_DIR)/sibia_nr_ss.lib $(VIEWS_DIR)/sibia_nr_ff.lib: $(VIEWS_DIR)/sibia_nr_%.lib: flow/liberty.tcl flow/corner.tcl \
  $(VIEWS_DIR)/sibia_nr_views.sdc $(FINAL_DIR)/sibia_nr.odb $(FINAL_DIR)/sibia_nr.spef
	bash -o pipefail -c 'VIEW_CORNER=$* $(PNR) flow/liberty.tcl 2>&1 | tee $(VIEWS_DIR)/liberty_$*.log'

$(VIEWS_DIR)/sibia_nr.v $(VIEWS_DIR)/sibia_nr.sdc: $(VIEWS_DIR)/sibia_nr.lef ;

views: $(VIEWS_DIR)/sibia_nr.lef $(VIEWS_DIR)/sibia_nr_ss.lib $(VIEWS_DIR)/sibia_nr_ff.lib

handoff: final views
	mkdir -p $(HANDOFF_DIR)
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/sibia_nr.gds
	cp $(VIEWS_DIR)/sibia_nr.lef $(VIEWS_DIR)/sibia_nr_ss.lib $(VIEWS_DIR)/sibia_nr_ff.lib \
	  $(VIEWS_DIR)/sibia_nr.v $(VIEWS_DIR)/sibia_nr.sdc $(HANDOFF_DIR)/
	cp $(FINAL_DIR)/sibia_nr.spef $(FINAL_DIR)/m7_tracks.rpt $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# Read the hand-off views back as a top would: the abstract, the netlist, the
# SPEF and the SDC in one session, and each Liberty model in a top of its own,
# at both grades' periods. Each model's port paths are then set beside the
# final netlist's with its SPEF, timed flat in the same top.
READ_VIEWS_DIR = $(HANDOFF_DIR)/read_views
READ_VIEWS_PERIODS = 909 800
FLAT_THREADS = 4

.PHONY: read_views
read_views: handoff flow/read_views.tcl flow/read_liberty_view.tcl flow/top_budgets.tcl flow/kit_views.tcl scripts/flat_ports.tcl
	mkdir -p $(READ_VIEWS_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) READ_VIEWS_DIR=$(READ_VIEWS_DIR) $(PNR) flow/read_views.tcl \
	  > $(READ_VIEWS_DIR)/views.log 2>&1 || { tail -n 20 $(READ_VIEWS_DIR)/views.log; exit 1; }
	grep '^read views: ' $(READ_VIEWS_DIR)/views.log
	for period in $(READ_VIEWS_PERIODS); do \
	  for corner in ss ff; do \
	    work=$(READ_VIEWS_DIR)/$$period; \
	    mkdir -p $$work; \
	    echo "read_views: $$corner model at $$period ps"; \
	    CORE_PERIOD=$$period VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) READ_VIEWS_DIR=$$work \
	      $(PNR) flow/read_liberty_view.tcl > $$work/liberty_$$corner.log 2>&1 || \
	      { tail -n 20 $$work/liberty_$$corner.log; exit 1; }; \
	    grep '^read views: ' $$work/liberty_$$corner.log; \
	    CORE_PERIOD=$$period FLAT_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) READ_VIEWS_DIR=$$work THREADS=$(FLAT_THREADS) \
	      $(PNR) scripts/flat_ports.tcl > $$work/flat_$$corner.log 2>&1 || \
	      { tail -n 20 $$work/flat_$$corner.log; exit 1; }; \
	    grep '^flat ports: ' $$work/flat_$$corner.log; \
	  done; \
	done

layout_picture_routed: $(PNR_DIR)/final.def
	LAYOUT_DEF=$(PNR_DIR)/final.def LAYOUT_PNG=runs/sibia_nr_routed.png LAYOUT_LAYERS="M2 M3 M4 M5 M6 M7" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert runs/sibia_nr_routed.png -strip -resize 800x -colors $(PICTURE_COLORS) PNG8:runs/sibia_nr_routed.png
	ls -l runs/sibia_nr_routed.png
