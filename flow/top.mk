# holdenite_scu: synthesis through placement, with scu_tile as a hard macro

TOP = holdenite_scu
TOP_DIR = $(BUILD)/$(TOP)
TOP_JSON = design.json
TOP_RTL ?= $(if $(wildcard $(TOP_JSON)),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))'),\
	rtl/scu_pkg.sv $(filter-out rtl/scu_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TOP_FUNC_SDC = constraints/$(TOP).func.sdc
TOP_SHIFT_SDC = constraints/$(TOP).shift.sdc
TOP_PINS = flow/pins/$(TOP).pins

# synthesis: the tile and the SRAMs stay black boxes, declared by their own RTL and models.
# Yosys-slang reads no concurrent assertions, so synthesis skips them.
TOP_SYNTH_VT ?= L
TOP_ABC_DELAY_PS ?= 750
TOP_BLACK_BOXES = scu_tile fakeram_256x64 fakeregfile_128x64
TOP_MEMORY_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
TOP_SLANG_FILES = --ignore-assertions $(foreach box,$(TOP_BLACK_BOXES),--blackboxed-module $(box)) \
	$(TOP_MEMORY_MODELS) $(TOP_RTL)
TOP_BOX_PATTERN = $(subst $(eval) ,|,$(TOP_BLACK_BOXES))

# tile views, written from the tile's placed database
TILE_VIEW_ODB ?= $(TILE_DIR)/6_place.odb
TILE_VIEW_CORNERS = SS TT FF
TILE_LEF = $(TILE_DIR)/$(TILE).lef
TILE_VIEW_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_DIR)/$(TILE)_$(corner).lib)

# macros at the top
TOP_MACRO_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_MACRO_LIBS_SS = $(TILE_DIR)/$(TILE)_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan
TOP_COLUMN ?= 45
TOP_STRIP ?= 15

# placement
TOP_PLACE_DENSITY ?= 0.60

TOP_LIBS = $(foreach group,AO_$(TOP_SYNTH_VT)VT_SS_nldm_211120 INVBUF_$(TOP_SYNTH_VT)VT_SS_nldm_220122 \
	OA_$(TOP_SYNTH_VT)VT_SS_nldm_211120 SIMPLE_$(TOP_SYNTH_VT)VT_SS_nldm_211120,$(LIB_CACHE)/asap7sc7p5t_$(group).lib)

TOP_ENV = TOP=$(TOP) OUT_DIR=$(TOP_DIR) REPORT_DIR=$(TOP_DIR)/reports FUNC_SDC=$(TOP_FUNC_SDC) \
	PIN_ORDER=$(TOP_PINS) SYNTH_VT=$(TOP_SYNTH_VT) TRACK_GRID=$(TRACK_GRID) CHANNEL=$(TILE_CHANNEL) \
	COLUMN=$(TOP_COLUMN) STRIP=$(TOP_STRIP) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS_SS)"

.PHONY: top top-synth top-views top-floorplan top-pdn top-pins top-place top-early top-image top-clean

top: top-place
top-synth: $(TOP_DIR)/synth.v
top-views: $(TILE_LEF) $(TILE_VIEW_LIBS)
top-floorplan: $(TOP_DIR)/4_pins.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-pins: $(TOP_DIR)/4_pins.odb
top-place: $(TOP_DIR)/5_place.odb

# synthesis
$(TOP_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_MEMORY_MODELS) flow/synth.tcl flow/abc.script -- \
	  "rtl=$(TOP_RTL)" "boxes=$(TOP_BLACK_BOXES)" vt=$(TOP_SYNTH_VT) abc_delay=$(TOP_ABC_DELAY_PS)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp $(TOP_LIBS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) RTL_FILES="$(TOP_SLANG_FILES)" ABC_DELAY_PS=$(TOP_ABC_DELAY_PS) \
	  $(YOSYS) -c flow/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/synth.log; exit 1; }
	@# OpenROAD reads no parameters on cell instances: drop those that the black boxes carry
	perl -0pi -e 's/(\n  (?:$(TOP_BOX_PATTERN))) #\(\n.*?\n  \)/$$1/gs' $@
	@grep -A3 'Chip area' $(TOP_DIR)/reports/synth_stat.txt | head -n 3

# tile abstract and timing models, each corner in its own session
$(TILE_DIR)/views_lef.stamp: $(TILE_VIEW_ODB) FORCE
	@$(STAMP) $@ $< flow/top/views.tcl

$(TILE_DIR)/views_lib.stamp: $(TILE_VIEW_ODB) FORCE
	@$(STAMP) $@ $< flow/top/views.tcl $(TILE_FUNC_SDC)

$(TILE_LEF): $(TILE_DIR)/views_lef.stamp
	$(call openroad_stage,$(TILE_DIR),top/views,views_lef,INPUT_ODB=$(TILE_VIEW_ODB) VIEW=lef OUTPUT=$@)

$(TILE_DIR)/$(TILE)_%.lib: $(TILE_DIR)/views_lib.stamp
	$(call openroad_stage,$(TILE_DIR),top/views,views_$*,INPUT_ODB=$(TILE_VIEW_ODB) VIEW=lib CORNER=$* \
	  VIEW_SDC=$(TILE_FUNC_SDC) OUTPUT=$@)

# floorplan: outline, tile array, SRAMs, rows and taps
$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/synth.v $(TOP_MACRO_LEFS) FORCE
	@$(STAMP) $@ $(TOP_DIR)/synth.v $(TOP_MACRO_LEFS) $(TILE_SETUP) flow/top/floorplan.tcl -- \
	  grid=$(TRACK_GRID) channel=$(TILE_CHANNEL) column=$(TOP_COLUMN) strip=$(TOP_STRIP)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(call openroad_stage,$(TOP_DIR),top/floorplan,2_floorplan,$(TOP_ENV) INPUT_V=$(TOP_DIR)/synth.v OUTPUT_ODB=$@)

# power grid
$(TOP_DIR)/3_pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/top/pdn.tcl

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.stamp
	$(call openroad_stage,$(TOP_DIR),top/pdn,3_pdn,$(TOP_ENV) INPUT_ODB=$(TOP_DIR)/2_floorplan.odb OUTPUT_ODB=$@)

# pins
$(TOP_DIR)/4_pins.stamp: $(TOP_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/top/pins.tcl $(TOP_PINS)

$(TOP_DIR)/4_pins.odb: $(TOP_DIR)/4_pins.stamp
	$(call openroad_stage,$(TOP_DIR),top/pins,4_pins,$(TOP_ENV) INPUT_ODB=$(TOP_DIR)/3_pdn.odb OUTPUT_ODB=$@)

# placement of the top's own cells
$(TOP_DIR)/5_place.stamp: $(TOP_DIR)/4_pins.odb $(TOP_MACRO_LIBS_SS) FORCE
	@$(STAMP) $@ $< $(TOP_MACRO_LIBS_SS) $(TILE_SETUP) flow/top/place.tcl $(TOP_FUNC_SDC) -- density=$(TOP_PLACE_DENSITY)

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_place.stamp
	$(call openroad_stage,$(TOP_DIR),top/place,5_place,$(TOP_ENV) INPUT_ODB=$(TOP_DIR)/4_pins.odb OUTPUT_ODB=$@)

# checks and picture
top-early: $(TOP_DIR)/5_place.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early_top_place

top-image: runs/$(TOP)_place.png

runs/$(TOP)_place.png: $(TOP_DIR)/5_place.odb flow/top/image.tcl
	$(TOP_ENV) INPUT_ODB=$< IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/top/image.tcl > $(TOP_DIR)/logs/image.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/image.log; exit 1; }

top-clean:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.stamp $(TOP_DIR)/synth.v $(TOP_DIR)/abc.constr \
	  $(TOP_DIR)/logs $(TOP_DIR)/reports

clean:: top-clean
