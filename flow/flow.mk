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

# Cell area that sizes the outline; empty takes the netlist's, until the outline is frozen
OUTLINE_CELL_AREA ?=
export OUTLINE_CELL_AREA

# Run one layout stage, keeping its log beside its database
define run_stage
	mkdir -p $(PNR_DIR)/$(1)
	bash -o pipefail -c '$(PNR) flow/$(2).tcl 2>&1 | tee $(PNR_DIR)/$(1)/$(2).log'
endef

.PHONY: floorplan scan pdn place check_floorplan layout_picture

floorplan: $(PNR_DIR)/floorplan/sibia_nr.odb
scan: $(PNR_DIR)/scan/sibia_nr.odb
pdn: $(PNR_DIR)/pdn/sibia_nr.odb
place: $(PNR_DIR)/place/sibia_nr.odb

$(PNR_DIR)/floorplan/sibia_nr.odb: flow/floorplan.tcl flow/common.tcl $(NETLIST)
	$(call run_stage,floorplan,floorplan)

$(PNR_DIR)/scan/sibia_nr.odb: flow/scan_swap.tcl flow/common.tcl $(PNR_DIR)/floorplan/sibia_nr.odb
	$(call run_stage,scan,scan_swap)

$(PNR_DIR)/pdn/sibia_nr.odb: flow/pdn.tcl flow/common.tcl $(PNR_DIR)/scan/sibia_nr.odb
	$(call run_stage,pdn,pdn)

$(PNR_DIR)/place/sibia_nr.odb: flow/place.tcl flow/checks.tcl flow/common.tcl $(SDC_FUNC) $(PNR_DIR)/pdn/sibia_nr.odb
	$(call run_stage,place,place)

check_floorplan: $(PNR_DIR)/place/sibia_nr.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/place/sibia_nr.def \
	  --flow flow/flow.mk --limits signoff/sibia_nr.limits.toml --platform $(PLATFORM_DIR)

layout_picture: $(PNR_DIR)/place/sibia_nr.odb
	LAYOUT_DEF=$(PNR_DIR)/place/sibia_nr.def LAYOUT_PNG=runs/sibia_nr_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl
