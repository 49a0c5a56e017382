GDS_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
KLAYOUT_VERSION := $(shell $(GDS_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)
CELL_GDS := $(foreach flavour,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

.PHONY: gds
gds: $(FLOW_OUT)/final.gds

# stream out with the seven-metal layer map
$(FLOW_OUT)/gds.inputs: $(FLOW_OUT)/final.def FORCE
	@$(PYTHON) tools/stamp.py $@ flow/scripts/gds.py tools/check_stack.py $(FLOW_TECH)/klayout/asap7_7m.lyt \
	  $(FLOW_TECH)/platform.json $(KIT)/KLayout/asap7.lyt $(CELL_GDS) $(FLOW_OUT)/final.def --text "$(KLAYOUT_VERSION)"
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/gds.inputs
	@echo "flow: gds"
	@$(call run_stage,gds,$(GDS_PYTHON) flow/scripts/gds.py $(FLOW_OUT)/final.def $@ \
	  --tech $(FLOW_TECH)/klayout/asap7_7m.lyt --kit $(KIT) --report $(FLOW_OUT)/reports/gds.txt)
	@cat $(FLOW_OUT)/reports/gds.txt
