# density and congestion map of a placed or final layout in $(BUILD)
MAP_LAYOUT ?= $(BUILD)/final/txd.odb
MAP_DIR ?= $(BUILD)/map
MAP_IMAGE ?= $(MAP_DIR)/map.png
MAP_BIN ?= 5
MAP_THREADS := 2

.PHONY: layout-map
layout-map:
	@test -f $(MAP_LAYOUT) || { echo "layout-map: FAIL no layout $(MAP_LAYOUT)"; exit 1; }
	@mkdir -p $(MAP_DIR)
	rm -f $(MAP_DIR)/layout.txt $(MAP_DIR)/gcells.txt $(MAP_DIR)/route.guide $(MAP_DIR)/map_full.png
	MAP_LAYOUT=$(MAP_LAYOUT) MAP_DIR=$(MAP_DIR) THREADS=$(MAP_THREADS) $(PNR_RUN) flow/layout_map.tcl \
	  > $(MAP_DIR)/map.log 2>&1 || (tail -20 $(MAP_DIR)/map.log; false)
	@grep "^map:" $(MAP_DIR)/map.log
	$(PYTHON_EXE) flow/layout_map.py $(MAP_DIR) $(MAP_DIR)/map_full.png 1400 $(MAP_BIN) > $(MAP_DIR)/summary.txt \
	  || (cat $(MAP_DIR)/summary.txt; false)
	@cat $(MAP_DIR)/summary.txt
	convert $(MAP_DIR)/map_full.png $(PICTURE_PNG) -set comment "made by make layout-map with flow/layout_map.py" \
	  PNG8:$(MAP_IMAGE)
