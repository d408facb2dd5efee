# scu_tile: synthesis through placement

TILE = scu_tile
TILE_DIR = $(BUILD)/$(TILE)
TILE_JSON = designs/$(TILE).json
TILE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TILE_JSON)"))["files"]))')
TILE_FUNC_SDC = constraints/$(TILE).func.sdc
TILE_SHIFT_SDC = constraints/$(TILE).shift.sdc
TILE_PINS = flow/pins/$(TILE).pins
TILE_SETUP = flow/setup.tcl

# synthesis
TILE_SYNTH_VT ?= L

# floorplan
TILE_UTIL ?= 0.58
TILE_CHANNEL ?= 1.92
TILE_CORE_MARGIN ?= 1.08
TILE_TAP_DISTANCE ?= 25

# placement
TILE_PLACE_DENSITY ?= 0.64
TILE_SETUP_MARGIN ?= 0

TILE_LIBS = $(foreach group,AO_$(TILE_SYNTH_VT)VT_SS_nldm_211120 INVBUF_$(TILE_SYNTH_VT)VT_SS_nldm_220122 \
	OA_$(TILE_SYNTH_VT)VT_SS_nldm_211120 SIMPLE_$(TILE_SYNTH_VT)VT_SS_nldm_211120,$(LIB_CACHE)/asap7sc7p5t_$(group).lib)

TILE_ENV = TOP=$(TILE) OUT_DIR=$(TILE_DIR) REPORT_DIR=$(TILE_DIR)/reports \
	FUNC_SDC=$(TILE_FUNC_SDC) PIN_ORDER=$(TILE_PINS) MAX_LAYER=$(MAX_LAYER) \
	TRACK_GRID=$(TRACK_GRID) CHANNEL=$(TILE_CHANNEL) UTIL=$(TILE_UTIL) \
	CORE_MARGIN=$(TILE_CORE_MARGIN) TAP_DISTANCE=$(TILE_TAP_DISTANCE) \
	PLACE_DENSITY=$(TILE_PLACE_DENSITY) SETUP_MARGIN=$(TILE_SETUP_MARGIN)

.PHONY: tile tile-synth tile-scan tile-floorplan tile-pdn tile-pins tile-gpl tile-place \
	tile-check tile-early tile-image tile-clean

tile: tile-place
tile-synth: $(TILE_DIR)/synth.v
tile-scan: $(TILE_DIR)/1_scan.odb
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-pins: $(TILE_DIR)/4_pins.odb
tile-gpl: $(TILE_DIR)/5_gpl.odb
tile-place: $(TILE_DIR)/6_place.odb

# synthesis
$(TILE_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(TILE_RTL) flow/synth.tcl flow/abc.script -- \
	  "rtl=$(TILE_RTL)" vt=$(TILE_SYNTH_VT)

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp $(TILE_LIBS)
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	@echo "synth: yosys flow/synth.tcl, log in $(TILE_DIR)/logs/synth.log"
	@start=$$(date +%s); \
	$(TILE_ENV) RTL_FILES="$(TILE_RTL)" SYNTH_VT=$(TILE_SYNTH_VT) \
	  $(YOSYS) -c flow/synth.tcl > $(TILE_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TILE_DIR)/logs/synth.log; exit 1; }; \
	echo "RESULT synth took $$(( $$(date +%s) - start )) s" | tee -a $(TILE_DIR)/logs/synth.log
	@grep -A3 'Chip area' $(TILE_DIR)/reports/synth_stat.txt | head -n 3

# scan flops
$(TILE_DIR)/1_scan.stamp: $(TILE_DIR)/synth.v FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/scan_swap.tcl

$(TILE_DIR)/1_scan.odb: $(TILE_DIR)/1_scan.stamp
	$(call openroad_stage,$(TILE_DIR),scan_swap,1_scan,$(TILE_ENV) INPUT_V=$(TILE_DIR)/synth.v OUTPUT_ODB=$@)

# floorplan: outline, rows, tracks and taps
$(TILE_DIR)/2_floorplan.stamp: $(TILE_DIR)/1_scan.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/floorplan.tcl -- util=$(TILE_UTIL) grid=$(TRACK_GRID) \
	  channel=$(TILE_CHANNEL) margin=$(TILE_CORE_MARGIN) taps=$(TILE_TAP_DISTANCE)

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/2_floorplan.stamp
	$(call openroad_stage,$(TILE_DIR),floorplan,2_floorplan,$(TILE_ENV) INPUT_ODB=$(TILE_DIR)/1_scan.odb OUTPUT_ODB=$@)

# power grid
$(TILE_DIR)/3_pdn.stamp: $(TILE_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/pdn.tcl

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/3_pdn.stamp
	$(call openroad_stage,$(TILE_DIR),pdn,3_pdn,$(TILE_ENV) INPUT_ODB=$(TILE_DIR)/2_floorplan.odb OUTPUT_ODB=$@)

# pins
$(TILE_DIR)/4_pins.stamp: $(TILE_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/pins.tcl flow/pin_order.tcl $(TILE_PINS)

$(TILE_DIR)/4_pins.odb: $(TILE_DIR)/4_pins.stamp
	$(call openroad_stage,$(TILE_DIR),pins,4_pins,$(TILE_ENV) INPUT_ODB=$(TILE_DIR)/3_pdn.odb OUTPUT_ODB=$@)

# global placement
$(TILE_DIR)/5_gpl.stamp: $(TILE_DIR)/4_pins.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/global_place.tcl $(TILE_FUNC_SDC) -- density=$(TILE_PLACE_DENSITY)

$(TILE_DIR)/5_gpl.odb: $(TILE_DIR)/5_gpl.stamp
	$(call openroad_stage,$(TILE_DIR),global_place,5_gpl,$(TILE_ENV) INPUT_ODB=$(TILE_DIR)/4_pins.odb OUTPUT_ODB=$@)

# repair and detailed placement
$(TILE_DIR)/6_place.stamp: $(TILE_DIR)/5_gpl.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/place.tcl flow/report_place.tcl $(TILE_FUNC_SDC) -- \
	  margin=$(TILE_SETUP_MARGIN)

$(TILE_DIR)/6_place.odb: $(TILE_DIR)/6_place.stamp
	$(call openroad_stage,$(TILE_DIR),place,6_place,$(TILE_ENV) INPUT_ODB=$(TILE_DIR)/5_gpl.odb OUTPUT_ODB=$@)

# checks
TILE_CHECK_ODB ?= $(TILE_DIR)/6_place.odb

tile-check: $(TILE_DIR)/2_floorplan.odb $(TILE_CHECK_ODB)
	$(TILE_ENV) FLOORPLAN_ODB=$(TILE_DIR)/2_floorplan.odb CHECK_ODB=$(TILE_CHECK_ODB) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

tile-early: $(TILE_DIR)/5_gpl.odb
	$(SIGNOFF) run signoff/$(TILE).toml --early $< --out $(BUILD)/signoff/early_tile

tile-image: runs/$(TILE)_place.png

# The picture is drawn offscreen and its palette reduced to keep it small
runs/$(TILE)_place.png: $(TILE_DIR)/6_place.odb flow/image.tcl
	INPUT_ODB=$< IMAGE=$(TILE_DIR)/place_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(TILE_DIR)/logs/image.log 2>&1 \
	  || { tail -n 20 $(TILE_DIR)/logs/image.log; exit 1; }
	pngquant --force --quality 40-80 --output $@ $(TILE_DIR)/place_full.png

tile-clean:
	rm -rf $(TILE_DIR)/*.odb $(TILE_DIR)/*.stamp $(TILE_DIR)/synth.v $(TILE_DIR)/abc.constr \
	  $(TILE_DIR)/logs $(TILE_DIR)/reports
