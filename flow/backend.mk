BUILD ?= build/txd
BACKEND_THREADS := 6
PYTHON_EXE ?= python3

.PHONY: cts route eco final gds picture

BACKEND_SCRIPTS := flow/config.tcl flow/backend_config.tcl flow/backend_read.tcl flow/backend_reports.tcl flow/rc.tcl \
  flow/hook.tcl flow/spares_check.tcl flow/hold_margin.tcl constraints/txd_func.sdc

define backend_run
	RESULTS=$(BUILD) THREADS=$(BACKEND_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(PNR_RUN) flow/$(1).tcl > $(BUILD)/$(2)/$(2).log 2>&1 \
	  || (tail -20 $(BUILD)/$(2)/$(2).log; false)
	@grep -E "^(clock tree|$(2)):" $(BUILD)/$(2)/$(2).log
endef

# clock tree and timing repair after it
$(BUILD)/cts/inputs.sha: $(BUILD)/place/txd.def flow/cts.tcl $(BACKEND_SCRIPTS) $(wildcard $(FLOW_HOOKS)/cts_*.tcl) FORCE
	$(stamp)

$(BUILD)/cts/txd.def: $(BUILD)/cts/inputs.sha
	$(call backend_run,cts,cts)

cts: $(BUILD)/cts/txd.def

# global route, repair, detailed route and repair on extracted wires
$(BUILD)/route/inputs.sha: $(BUILD)/cts/txd.def flow/route.tcl $(BACKEND_SCRIPTS) $(wildcard $(FLOW_HOOKS)/route_*.tcl) FORCE
	$(stamp)

$(BUILD)/route/txd.def: $(BUILD)/route/inputs.sha
	$(call backend_run,route,route)

route: $(BUILD)/route/txd.def

# threshold swaps for leakage on the routed database, then the threshold mix and leakage at TT before and after
define vt_report
	RESULTS=$(BUILD) VT_STAGE=$(1) THREADS=$(BACKEND_THREADS) $(PNR_RUN) flow/eco_vt_report.tcl > $(BUILD)/eco/vt_$(1).log 2>&1 \
	  || (tail -20 $(BUILD)/eco/vt_$(1).log; false)
	@grep "^vt:" $(BUILD)/eco/vt_$(1).log
endef

$(BUILD)/eco/inputs.sha: $(BUILD)/route/txd.def flow/eco_leakage.tcl flow/eco_vt_report.tcl $(BACKEND_SCRIPTS) \
  $(wildcard $(FLOW_HOOKS)/eco_*.tcl) FORCE
	$(stamp)

$(BUILD)/eco/txd.def: $(BUILD)/eco/inputs.sha
	$(call backend_run,eco_leakage,eco)
	$(call vt_report,route)
	$(call vt_report,eco)

eco: $(BUILD)/eco/txd.def

# filler, final database, netlist and parasitics, when the layout comes from this flow rather than
# from a metal-only stepping of a base
ifeq ($(LAYOUT_SOURCE),flow)
$(BUILD)/final/inputs.sha: $(BUILD)/eco/txd.def flow/finish.tcl $(BACKEND_SCRIPTS) $(wildcard $(FLOW_HOOKS)/final_*.tcl) FORCE
	$(stamp)

$(BUILD)/final/txd.def: $(BUILD)/final/inputs.sha
	$(call backend_run,finish,final)

final: $(BUILD)/final/txd.def
endif

# GDS from the final DEF and the kit's cell layouts, with the LEFs named here and not looked up beside the DEF
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef
GDS_CELLS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final/txd.gds: $(BUILD)/final/txd.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $< $@ txd $(KIT_DIR)/KLayout/asap7.lyt $(GDS_LEFS) -- $(GDS_CELLS)

gds: $(BUILD)/final/txd.gds

# pictures of the final layout, palette images without the date chunks so that an unchanged layout
# gives the same file
PICTURE_PNG := +dither -define png:exclude-chunks=date,time

# floorplan: macros, cells by unit and pins by interface, without wires
doc/floorplan.png: $(BUILD)/final/txd.def flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py $< $(BUILD)/final/floorplan_full.png 800 $(GDS_LEFS) \
	  > $(BUILD)/final/floorplan_picture.log 2>&1 || (cat $(BUILD)/final/floorplan_picture.log; false)
	@grep "^picture:" $(BUILD)/final/floorplan_picture.log
	convert $(BUILD)/final/floorplan_full.png $(PICTURE_PNG) -set comment "made by make picture with flow/floorplan_picture.py" \
	  PNG8:$@

# routed layout, cut to 32 colors to stay small
doc/layout_routed.png: $(BUILD)/final/txd.def flow/finish_picture.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$(BUILD)/final/layout_routed_full.png LAYOUT_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 2 -exit flow/finish_picture.tcl > $(BUILD)/final/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/final/picture.log; false)
	convert $(BUILD)/final/layout_routed_full.png -colors 32 $(PICTURE_PNG) \
	  -set comment "made by make picture with flow/finish_picture.tcl" PNG8:$@

picture: doc/floorplan.png doc/layout_routed.png
