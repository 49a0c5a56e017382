FLOW_OUT ?= build/flow
FLOW_TECH := build/tech
DESIGN_JSON ?= design.json
PYTHON ?= python3
OPENROAD := openroad -no_init -no_splash -exit
export FLOW_OUT

design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES := $(call design_list,files)
RTL_INCLUDE := $(call design_list,inc)
RTL_DEFINES := $(call design_list,defines)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
KIT := $(FLOW_HOME)/platforms/asap7

# a stage's log is printed only when the stage fails
run_stage = mkdir -p $(FLOW_OUT)/logs && ( $(2) ) > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -n 40 $(FLOW_OUT)/logs/$(1).log; echo "flow: stage $(1) failed, see $(FLOW_OUT)/logs/$(1).log"; exit 1; }

.PHONY: tech synth floorplan scan global_place place cts grt route eco eco2 eco3 finish flow handoff flow-place flow-ci check-floorplan flow-clean FORCE

tech: $(FLOW_TECH)/platform.tcl
synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
scan: $(FLOW_OUT)/scan.odb
global_place: $(FLOW_OUT)/global_place.odb
place: $(FLOW_OUT)/place.odb
cts: $(FLOW_OUT)/cts.odb
grt: $(FLOW_OUT)/grt.odb
route: $(FLOW_OUT)/route.odb
eco: $(FLOW_OUT)/eco.odb
eco2: $(FLOW_OUT)/eco2.odb
eco3: $(FLOW_OUT)/eco3.odb
finish: $(FLOW_OUT)/final.odb
flow: $(FLOW_OUT)/final.gds
flow-place: place

# technology set-up
$(FLOW_TECH)/inputs: FORCE
	@$(PYTHON) tools/stamp.py $@ tools/techsetup.py $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl \
	  $(KIT)/openRoad/make_tracks.tcl $(KIT)/KLayout/asap7.lyt --text "$(OPENROAD_VERSION)"
$(FLOW_TECH)/platform.tcl: $(FLOW_TECH)/inputs
	$(PYTHON) tools/techsetup.py --out $(FLOW_TECH)

# synthesis
$(FLOW_OUT)/synth.inputs: $(FLOW_TECH)/platform.tcl FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/synth.tcl flow/scripts/abc_delay.script \
	  flow/settings.tcl:design flow/settings.tcl:synthesis $(FLOW_TECH)/platform.json $(RTL_FILES) \
	  --text "$(RTL_FILES) $(RTL_INCLUDE) $(RTL_DEFINES) $(YOSYS_VERSION)"
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.inputs
	@echo "flow: synth"
	@$(call run_stage,synth,RTL_FILES="$(RTL_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)" RTL_DEFINES="$(RTL_DEFINES)" yosys -c flow/scripts/synth.tcl)
	@$(PYTHON) tools/synth_cells.py $(FLOW_OUT)/reports/synth_stat.json | tee $(FLOW_OUT)/reports/synth_cells.txt

# floorplan, macros, taps, power grid and pins
$(FLOW_OUT)/floorplan.inputs: $(FLOW_OUT)/synth.v FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/floorplan.tcl flow/scripts/pdn.tcl flow/scripts/pins.tcl flow/scripts/load.tcl \
	  flow/settings.tcl:design flow/settings.tcl:floorplan flow/settings.tcl:pins flow/settings.tcl:power\ grid \
	  $(FLOW_OUT)/synth.v $(FLOW_TECH)/platform.json --text "$(OPENROAD_VERSION)"
$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.inputs
	@echo "flow: floorplan"
	@$(call run_stage,floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)
	@cat $(FLOW_OUT)/reports/floorplan.txt

# scan flops
$(FLOW_OUT)/scan.inputs: $(FLOW_OUT)/floorplan.odb FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/scan.tcl flow/scripts/load.tcl flow/settings.tcl:design \
	  $(FLOW_OUT)/floorplan.odb $(FLOW_OUT)/synth_no_scan.txt --text "$(OPENROAD_VERSION)"
$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.inputs
	@echo "flow: scan"
	@$(call run_stage,scan,$(OPENROAD) flow/scripts/scan.tcl)
	@cat $(FLOW_OUT)/reports/scan.txt

# global placement and scan chains
$(FLOW_OUT)/global_place.inputs: $(FLOW_OUT)/scan.odb FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/global_place.tcl flow/scripts/load.tcl flow/settings.tcl:synthesis \
	  flow/settings.tcl:scan flow/settings.tcl:placement flow/sdc/ultx_func.sdc $(FLOW_TECH)/setRC.tcl $(FLOW_OUT)/scan.odb \
	  --text "$(OPENROAD_VERSION) FLOW_CI=$(FLOW_CI)"
$(FLOW_OUT)/global_place.odb: $(FLOW_OUT)/global_place.inputs
	@echo "flow: global_place"
	@$(call run_stage,global_place,$(OPENROAD) flow/scripts/global_place.tcl)
	@cat $(FLOW_OUT)/reports/chains.txt

# placement repair and detailed placement
$(FLOW_OUT)/place.inputs: $(FLOW_OUT)/global_place.odb FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/place.tcl flow/scripts/load.tcl flow/settings.tcl:placement \
	  flow/settings.tcl:routing\ layers flow/sdc/ultx_func.sdc $(FLOW_TECH)/setRC.tcl tools/layout_image.py \
	  $(FLOW_OUT)/global_place.odb --text "$(OPENROAD_VERSION)"
$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.inputs
	@echo "flow: place"
	@$(call run_stage,place,$(OPENROAD) flow/scripts/place.tcl)
	@cat $(FLOW_OUT)/reports/place.txt

LATE_INPUTS = flow/scripts/load_corners.tcl flow/settings.tcl:placement flow/settings.tcl:routing\ layers \
  flow/settings.tcl:clock\ tree flow/sdc/ultx_func.sdc $(FLOW_TECH)/setRC.tcl

# clock tree, SRAM clock pins on the register tree, timing and hold repair at SS and FF
$(FLOW_OUT)/cts.inputs: $(FLOW_OUT)/place.odb FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/cts.tcl $(LATE_INPUTS) $(FLOW_OUT)/place.odb --text "$(OPENROAD_VERSION)"
$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.inputs
	@echo "flow: cts"
	@$(call run_stage,cts,$(OPENROAD) flow/scripts/cts.tcl)
	@cat $(FLOW_OUT)/reports/cts.txt

# global route and its repair
$(FLOW_OUT)/grt.inputs: $(FLOW_OUT)/cts.odb FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/grt.tcl $(LATE_INPUTS) flow/settings.tcl:global\ route \
	  $(FLOW_OUT)/cts.odb --text "$(OPENROAD_VERSION)"
$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/grt.inputs
	@echo "flow: grt"
	@$(call run_stage,grt,$(OPENROAD) flow/scripts/grt.tcl)
	@cat $(FLOW_OUT)/reports/grt.txt

# detailed route
$(FLOW_OUT)/route.inputs: $(FLOW_OUT)/grt.odb FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/route.tcl flow/scripts/route_drt.tcl flow/scripts/route_back.tcl \
	  tools/route_tech.py $(LATE_INPUTS) flow/settings.tcl:detailed\ route $(FLOW_OUT)/grt.odb --text "$(OPENROAD_VERSION)"
$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.inputs
	@echo "flow: route"
	@$(call run_stage,route,$(OPENROAD) flow/scripts/route.tcl)
	@cat $(FLOW_OUT)/reports/route.txt

# engineering change on the routed database
$(FLOW_OUT)/eco.inputs: $(FLOW_OUT)/route.odb FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/eco.tcl flow/scripts/hold_trim.tcl flow/scripts/route_retry.tcl flow/scripts/extract.tcl flow/scripts/via_resistance.tcl flow/scripts/route_drt.tcl flow/scripts/route_back.tcl \
	  tools/route_tech.py $(LATE_INPUTS) flow/settings.tcl:detailed\ route \
	  flow/settings.tcl:engineering\ change flow/settings.tcl:engineering\ change\ trim\ and\ retries $(FLOW_OUT)/route.odb --text "$(OPENROAD_VERSION)"
$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.inputs
	@echo "flow: eco"
	@$(call run_stage,eco,$(OPENROAD) flow/scripts/eco.tcl)
	@cat $(FLOW_OUT)/reports/eco.txt

# a last round on the rerouted database, which routes again only the nets that it touches
$(FLOW_OUT)/eco2.inputs: $(FLOW_OUT)/eco.odb FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/eco2.tcl flow/scripts/route_retry.tcl flow/scripts/extract.tcl flow/scripts/via_resistance.tcl flow/scripts/route_drt.tcl flow/scripts/route_back.tcl \
	  tools/route_tech.py $(LATE_INPUTS) flow/settings.tcl:global\ route flow/settings.tcl:detailed\ route \
	  flow/settings.tcl:engineering\ change flow/settings.tcl:second\ engineering\ change\ round $(FLOW_OUT)/eco.odb --text "$(OPENROAD_VERSION)"
$(FLOW_OUT)/eco2.odb: $(FLOW_OUT)/eco2.inputs
	@echo "flow: eco2"
	@$(call run_stage,eco2,$(OPENROAD) flow/scripts/eco2.tcl)
	@cat $(FLOW_OUT)/reports/eco2.txt

# the nets on the last round's markers, routed again
$(FLOW_OUT)/eco3.inputs: $(FLOW_OUT)/eco2.odb FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/eco3.tcl flow/scripts/route_retry.tcl flow/scripts/route_drt.tcl flow/scripts/route_back.tcl \
	  tools/route_tech.py $(LATE_INPUTS) flow/settings.tcl:global\ route flow/settings.tcl:detailed\ route \
	  flow/settings.tcl:second\ engineering\ change\ round $(FLOW_OUT)/eco2.odb --text "$(OPENROAD_VERSION)"
$(FLOW_OUT)/eco3.odb: $(FLOW_OUT)/eco3.inputs
	@echo "flow: eco3"
	@$(call run_stage,eco3,$(OPENROAD) flow/scripts/eco3.tcl)
	@cat $(FLOW_OUT)/reports/eco3.txt

# fill, final database, netlist and parasitics
$(FLOW_OUT)/final.inputs: $(FLOW_OUT)/eco3.odb FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/finish.tcl flow/scripts/via_resistance.tcl $(LATE_INPUTS) flow/settings.tcl:detailed\ route \
	  tools/layout_image.py tools/feed_points.py $(FLOW_OUT)/eco3.odb --text "$(OPENROAD_VERSION)"
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/final.inputs
	@echo "flow: finish"
	@$(call run_stage,finish,$(OPENROAD) flow/scripts/finish.tcl)
	@cat $(FLOW_OUT)/reports/final.txt
$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v: $(FLOW_OUT)/final.odb

-include flow/gds.mk

# continuous integration: through a global placement without the timing-driven passes,
# then constraints, macros and supplies
FLOW_CI ?= 0
export FLOW_CI
flow-ci:
	@$(MAKE) --no-print-directory global_place FLOW_CI=1
	@$(call run_stage,ci_checks_func,CHECK_MODE=func CHECK_DB=$(FLOW_OUT)/global_place.odb $(OPENROAD) flow/scripts/ci_checks.tcl)
	@cat $(FLOW_OUT)/reports/ci_checks_func.txt
	@$(call run_stage,ci_checks_shift,CHECK_MODE=shift CHECK_DB=$(FLOW_OUT)/global_place.odb $(OPENROAD) flow/scripts/ci_checks.tcl)
	@cat $(FLOW_OUT)/reports/ci_checks_shift.txt

CHECK_DB ?= $(FLOW_OUT)/global_place.odb
check-floorplan: $(FLOW_TECH)/platform.tcl
	openroad -python -no_init -no_splash tools/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_OUT)/floorplan.odb --placed $(CHECK_DB) --no-scan $(FLOW_OUT)/synth_no_scan.txt

flow-clean:
	rm -rf $(FLOW_OUT)

# hand-off views: abstract, timing models, netlist, parasitics, constraints and GDS
HANDOFF := $(FLOW_OUT)/handoff
handoff: $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.odb
	@echo "flow: handoff"
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for view in ss ff func shift; do \
	  $(call run_stage,views_$$view,VIEW=$$view $(OPENROAD) flow/scripts/views.tcl); \
	done
	@$(call run_stage,abstract,$(GDS_PYTHON) flow/scripts/abstract.py $(FLOW_OUT)/ultx_abstract.lef $(HANDOFF)/ultx.lef \
	  --pins $(HANDOFF)/ultx_pins.csv)
	@cp $(FLOW_OUT)/final.gds $(HANDOFF)/ultx.gds
	@cp $(FLOW_OUT)/final.v $(HANDOFF)/ultx.v
	@cp $(FLOW_OUT)/final_ss.spef $(HANDOFF)/ultx_ss.spef
	@cp $(FLOW_OUT)/final_ff.spef $(HANDOFF)/ultx_ff.spef
	@$(GDS_PYTHON) tools/check_views.py $(HANDOFF) --def $(FLOW_OUT)/final.def | tee $(FLOW_OUT)/reports/handoff.txt; \
	  exit $${PIPESTATUS[0]}
	@ls -l $(HANDOFF)
