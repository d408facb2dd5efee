# holdenite_scu: synthesis to GDS and hand-off views, with scu_tile as a hard macro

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
# The tiles' reset register (in the strip) and the fill unit's enable (beside
# the west pins) load the same value, and merged they sent fill_ready across
# the block (run top-place-7)
TOP_KEEP_APART = holdenite_scu/tile_rst_n holdenite_scu/u_fill_unit.enabled
TOP_BLACK_BOXES = scu_tile fakeram_256x64 fakeregfile_128x64
TOP_MEMORY_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
TOP_SLANG_FILES = --ignore-assertions $(foreach box,$(TOP_BLACK_BOXES),--blackboxed-module $(box)) \
	$(TOP_MEMORY_MODELS) $(TOP_RTL)
TOP_BOX_PATTERN = $(subst $(eval) ,|,$(TOP_BLACK_BOXES))

# tile views, from the tile's own flow (its routed database)
TILE_VIEW_DIR ?= $(TILE_VIEWS)
TILE_LEF = $(TILE_VIEW_DIR)/$(TILE).lef
TILE_GDS = $(TILE_VIEW_DIR)/$(TILE).gds

# macros at the top
TOP_MACRO_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TOP_MACRO_LIBS_SS = $(TILE_VIEW_DIR)/$(TILE)_SS.lib $(TOP_SRAM_LIBS)
TOP_MACRO_LIBS_TT = $(TILE_VIEW_DIR)/$(TILE)_TT.lib $(TOP_SRAM_LIBS)
TOP_MACRO_LIBS_FF = $(TILE_VIEW_DIR)/$(TILE)_FF.lib $(TOP_SRAM_LIBS)

# floorplan: a 45 um column spread the shear unit over half the column's
# height and left its product stage at -409 ps (runs top-retime-2, top-place-7)
TOP_COLUMN ?= 70
TOP_STRIP ?= 15
# a south band below the last row, for the output port buffers of hit_return_out
TOP_BAND ?= 4.992

# placement
TOP_PLACE_DENSITY ?= 0.60
TOP_SCAN_ENABLE_BUFFER ?= BUFx4_ASAP7_75t_L
TOP_SCAN_ENABLE_FANOUT ?= 24

# scan: the top's own chains are the last two, south band first.
# A chain must not end on the reset synchronizer's first stage.
TOP_SCAN_CHAINS = scan_in[6] scan_out[6] west scan_in[7] scan_out[7] west
TOP_SCAN_KEEP_OFF_END = u_reset_sync.first_reg
TOP_SCAN_LIST = $(TOP_DIR)/scan_chains.txt
TOP_SCAN_CTS_LIST = $(TOP_DIR)/scan_chains_cts.txt
# scan order after the tree: clock arrival bin (ps), and the clock tree level
# whose registers a chain passes together (2: the buffer above the leaf)
TOP_SCAN_ARRIVAL_BIN ?= 10
TOP_SCAN_CLOCK_LEVELS ?= 2
TOP_PORT_BUFFER ?= BUFx2_ASAP7_75t_L

# clock: register tree in the column, strip repeaters, one trunk driver per tile column.
# The trunk estimate is what extraction gave the routed trunk of run
# top-route-3: the rules give M7 its minimum-width 12.5 ohm/um at any width,
# and 0.103 fF/um at 0.16 um. With 2.51 ohm/um (the width scaled in) the
# tree stage put the tile pins 14.6 ps apart, and extracted they were 59.9 ps
# apart.
TOP_CLOCK_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_CLOCK_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
TOP_STRIP_BUFFER ?= BUFx12f_ASAP7_75t_L
TOP_STRIP_REPEATER_PITCH ?= 90
TOP_TRUNK_DRIVER ?= BUFx16f_ASAP7_75t_L
TOP_TRUNK_RES = 12.9e-3
TOP_TRUNK_CAP = 0.120
# Tile feeds: taps along the strip on M6, tuned to one arrival at the tile
# pins. The M7 and M4 nets of the strip of run top-route-7 extracted at 12.9
# and 18.9 ohm/um and 0.12 fF/um, vias included; M6 is taken at the kit's
# ratio to M7 (11.86 against 12.53 ohm/um).
TOP_STRIP_RES = 12.2e-3
TOP_STRIP_CAP = 0.120
TOP_TILE_FEED_START ?= 2
TOP_TILE_FEED_TOLERANCE_PS ?= 2
# Clock nets above the leaves on M6 and M7, and estimated there. On M4 and
# M5 (about 19 ohm/um extracted) one tree net of run top-route-7 read 5.3 kohm.
TOP_CLOCK_MIN_LAYER ?= M6
TOP_CLOCK_WIRE_RES = 12.5e-3
TOP_CLOCK_WIRE_CAP = 0.120
# Leaf clusters of at most 25 um: the shear unit's gated leaves, 3 to 8 sinks
# each spread over up to 100 um, read 65.3 ps of clock slew at TT against
# 60 (run top_full_s9a)
TOP_CLOCK_CLUSTER_SIZE ?= 16
TOP_CLOCK_CLUSTER_DIAMETER ?= 25
TOP_CLOCK_BALANCE_BUFFER ?= BUFx2_ASAP7_75t_L
TOP_CLOCK_SKEW_PS ?= 20
# bound on the top's own register spread at the tree stage, after its leaves
# are balanced (flow/top/tile_clock.tcl): the port skew limit
TOP_CLOCK_LEAF_BOUND_PS ?= 50
# sizes that a late leaf's driver, then its parent, steps through
TOP_CLOCK_LEAF_SIZES ?= BUFx8 BUFx12 BUFx12f BUFx16f
# the top's registers against the tiles', at SS and at FF
TOP_CLOCK_BALANCE_TOLERANCE_PS ?= 3
# leaf drivers of register clock pins slower than this at SS (placement
# estimate) one size up, as in the tile; routed, one leaf had 118 ps at TT
# against the 60 ps limit (run top_full_s6)
TOP_CLOCK_SLEW_PS ?= 50

# repair after the tree, at SS and FF
TOP_REPAIR_CORNERS = SS FF
# Routing took 15.9 ps of setup and 5.7 ps of hold from the global route's
# figures (-1.0 and +4.2 ps, final -16.9 and -1.5 ps, run top-route-4); with
# 6 ps of hold margin the routed top missed hold by 7.2 ps at FF (run top_full_s5)
TOP_SETUP_MARGIN ?= 15
TOP_HOLD_MARGIN ?= 15
TOP_HOLD_BUFFER_PERCENT ?= 20
# electrical repair 5% below the Liberty slew limit, as in the tile
TOP_SLEW_MARGIN ?= 5
# Setup repair works on a fifth of the failing endpoints. With the worst path
# alone (0%), global route left the reset's path to the far tile at -13.8 ps
# (run top-route-4).
TOP_SETUP_REPAIR_TNS ?= 20

# routing and finish: signals up to M7, which is free over the tiles
TOP_MAX_LAYER = M7
# global route: extra iterations against overflow; 1 keeps a congested result
# for diagnosis only
TOP_GRT_ITERATIONS ?= 50
TOP_GRT_ALLOW_CONGESTION ?= 0
TOP_ROUTE_ADJUSTMENT ?= 0.25
# setup repair on the global routes too, on the worst path (TOP_SETUP_REPAIR_TNS)
TOP_GRT_SETUP_REPAIR ?= 1
# the global router's guard layer above M7 (flow/global_route.tcl)
TOP_GRT_GUARD_LAYER = M8
TOP_FILL_CELLS = $(TILE_FILL_CELLS)
TOP_CORNERS = SS TT FF

TOP_LIBS = $(foreach group,AO_$(TOP_SYNTH_VT)VT_SS_nldm_211120 INVBUF_$(TOP_SYNTH_VT)VT_SS_nldm_220122 \
	OA_$(TOP_SYNTH_VT)VT_SS_nldm_211120 SIMPLE_$(TOP_SYNTH_VT)VT_SS_nldm_211120,$(LIB_CACHE)/asap7sc7p5t_$(group).lib)

TOP_ENV = TOP=$(TOP) OUT_DIR=$(TOP_DIR) REPORT_DIR=$(TOP_DIR)/reports FUNC_SDC=$(TOP_FUNC_SDC) \
	PIN_ORDER=$(TOP_PINS) SYNTH_VT=$(TOP_SYNTH_VT) TRACK_GRID=$(TRACK_GRID) CHANNEL=$(TILE_CHANNEL) \
	COLUMN=$(TOP_COLUMN) STRIP=$(TOP_STRIP) BAND=$(TOP_BAND) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	MACRO_LIBS_SS="$(TOP_MACRO_LIBS_SS)" MACRO_LIBS_TT="$(TOP_MACRO_LIBS_TT)" MACRO_LIBS_FF="$(TOP_MACRO_LIBS_FF)" \
	SHIFT_SDC=$(TOP_SHIFT_SDC) SCAN_ENABLE=scan_en SCAN_ENABLE_BUFFER=$(TOP_SCAN_ENABLE_BUFFER) SCAN_ENABLE_FANOUT=$(TOP_SCAN_ENABLE_FANOUT) MAX_LAYER=$(TOP_MAX_LAYER) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
	HOLD_MARGIN=$(TOP_HOLD_MARGIN) SLEW_MARGIN=$(TOP_SLEW_MARGIN) HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) \
	SETUP_REPAIR_TNS=$(TOP_SETUP_REPAIR_TNS)

.PHONY: top top-synth top-scan top-floorplan top-pdn top-pins top-gpl top-stitch top-place \
	top-tree top-cts top-grt top-route top-final top-gds top-reports top-views top-signoff \
	top-early top-image top-route-image top-clean

top: top-gds top-reports
top-synth: $(TOP_DIR)/synth.v
top-scan: $(TOP_DIR)/1_scan.odb
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-pins: $(TOP_DIR)/4_pins.odb
top-gpl: $(TOP_DIR)/5_gpl.odb
top-stitch: $(TOP_DIR)/5_scan.odb
top-place: $(TOP_DIR)/6_place.odb
top-tree: $(TOP_DIR)/7_tree.odb
top-cts: $(TOP_DIR)/7_cts.odb
top-grt: $(TOP_DIR)/8_grt.odb
top-route: $(TOP_DIR)/9_route.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds

# synthesis
$(TOP_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_MEMORY_MODELS) flow/synth.tcl flow/abc.script -- \
	  "rtl=$(TOP_RTL)" "boxes=$(TOP_BLACK_BOXES)" vt=$(TOP_SYNTH_VT) abc_delay=$(TOP_ABC_DELAY_PS) \
	  "keep_apart=$(TOP_KEEP_APART)"

# The kit libraries are order-only: their names carry the kit version
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp | $(TOP_LIBS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) RTL_FILES="$(TOP_SLANG_FILES)" ABC_DELAY_PS=$(TOP_ABC_DELAY_PS) KEEP_APART="$(TOP_KEEP_APART)" \
	  $(YOSYS) -c flow/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/synth.log; exit 1; }
	@# OpenROAD reads no parameters on cell instances: drop those that the black boxes carry
	perl -0pi -e 's/(\n  (?:$(TOP_BOX_PATTERN))) #\(\n.*?\n  \)/$$1/gs' $@
	@grep -A3 'Chip area' $(TOP_DIR)/reports/synth_stat.txt | head -n 3

# scan flops
$(TOP_DIR)/1_scan.stamp: $(TOP_DIR)/synth.v $(TOP_MACRO_LEFS) FORCE
	@$(STAMP) $@ $< $(TOP_MACRO_LEFS) $(TILE_SETUP) flow/scan_swap.tcl

$(TOP_DIR)/1_scan.odb: $(TOP_DIR)/1_scan.stamp
	$(call openroad_stage,$(TOP_DIR),scan_swap,1_scan,$(TOP_ENV) INPUT_V=$(TOP_DIR)/synth.v OUTPUT_ODB=$@)

# floorplan: outline, tile array, SRAMs, rows and taps
$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_scan.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/top/floorplan.tcl -- \
	  grid=$(TRACK_GRID) channel=$(TILE_CHANNEL) column=$(TOP_COLUMN) strip=$(TOP_STRIP) band=$(TOP_BAND)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(call openroad_stage,$(TOP_DIR),top/floorplan,2_floorplan,$(TOP_ENV) INPUT_ODB=$(TOP_DIR)/1_scan.odb OUTPUT_ODB=$@)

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

# global placement of the top's own cells, with the strip drivers in place
$(TOP_DIR)/5_gpl.stamp: $(TOP_DIR)/4_pins.odb $(TOP_MACRO_LIBS_SS) FORCE
	@$(STAMP) $@ $< $(TOP_MACRO_LIBS_SS) $(TILE_SETUP) flow/top/global_place.tcl $(TOP_FUNC_SDC) -- \
	  density=$(TOP_PLACE_DENSITY)

$(TOP_DIR)/5_gpl.odb: $(TOP_DIR)/5_gpl.stamp
	$(call openroad_stage,$(TOP_DIR),top/global_place,5_gpl,$(TOP_ENV) INPUT_ODB=$(TOP_DIR)/4_pins.odb OUTPUT_ODB=$@)

# the top's two chains, stitched by location
$(TOP_DIR)/5_scan.stamp: $(TOP_DIR)/5_gpl.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/scan_stitch.tcl flow/scan_common.tcl -- "chains=$(TOP_SCAN_CHAINS)" "keep_off_end=$(TOP_SCAN_KEEP_OFF_END)"

$(TOP_DIR)/5_scan.odb: $(TOP_DIR)/5_scan.stamp
	$(call openroad_stage,$(TOP_DIR),scan_stitch,5_scan,$(TOP_ENV) INPUT_ODB=$(TOP_DIR)/5_gpl.odb OUTPUT_ODB=$@ \
	  SCAN_CHAINS="$(TOP_SCAN_CHAINS)" SCAN_KEEP_OFF_END="$(TOP_SCAN_KEEP_OFF_END)" SCAN_LIST=$(TOP_SCAN_LIST))

$(TOP_SCAN_LIST): $(TOP_DIR)/5_scan.odb
	@test -f $@

# electrical repair and legal positions
$(TOP_DIR)/6_place.stamp: $(TOP_DIR)/5_scan.odb FORCE
	@$(STAMP) $@ $< $(TOP_MACRO_LIBS_SS) $(TILE_SETUP) flow/top/place.tcl flow/top/port_buffers.tcl flow/scan_enable_tree.tcl \
	  flow/report_place.tcl $(TOP_FUNC_SDC) -- scan_enable=$(TOP_SCAN_ENABLE_BUFFER)/$(TOP_SCAN_ENABLE_FANOUT) \
	  slew_margin=$(TOP_SLEW_MARGIN) port_buffer=$(TOP_PORT_BUFFER) setup=$(TOP_SETUP_MARGIN)

$(TOP_DIR)/6_place.odb: $(TOP_DIR)/6_place.stamp
	$(call openroad_stage,$(TOP_DIR),top/place,6_place,$(TOP_ENV) INPUT_ODB=$(TOP_DIR)/5_scan.odb OUTPUT_ODB=$@ \
	  PORT_BUFFER=$(TOP_PORT_BUFFER))

# clock: register tree, strip and trunks, balance, then repair at SS and FF
TOP_REPAIR_FILES = $(TILE_SETUP) flow/repair.tcl flow/report_stage.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
TOP_REPAIR_SETTINGS = "corners=$(TOP_REPAIR_CORNERS)" setup=$(TOP_SETUP_MARGIN) hold=$(TOP_HOLD_MARGIN) \
	buffers=$(TOP_HOLD_BUFFER_PERCENT) setup_endpoints=$(TOP_SETUP_REPAIR_TNS) \
	slew_margin=$(TOP_SLEW_MARGIN)
TOP_CLOCK_ENV = CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)" \
	CLOCK_ROOT_BUFFER=$(TOP_CLOCK_ROOT_BUFFER) STRIP_BUFFER=$(TOP_STRIP_BUFFER) \
	STRIP_REPEATER_PITCH=$(TOP_STRIP_REPEATER_PITCH) TRUNK_DRIVER=$(TOP_TRUNK_DRIVER) \
	TRUNK_RES=$(TOP_TRUNK_RES) TRUNK_CAP=$(TOP_TRUNK_CAP) CLOCK_BALANCE_BUFFER=$(TOP_CLOCK_BALANCE_BUFFER) \
	CLOCK_SKEW_PS=$(TOP_CLOCK_SKEW_PS) CLOCK_LEAF_BOUND_PS=$(TOP_CLOCK_LEAF_BOUND_PS) CLOCK_LEAF_SIZES="$(TOP_CLOCK_LEAF_SIZES)" TILE_INSERTION_DIR=$(TILE_DIR)/reports \
	CLOCK_BALANCE_TOLERANCE_PS=$(TOP_CLOCK_BALANCE_TOLERANCE_PS) \
	STRIP_RES=$(TOP_STRIP_RES) STRIP_CAP=$(TOP_STRIP_CAP) TILE_FEED_START=$(TOP_TILE_FEED_START) \
	TILE_FEED_TOLERANCE_PS=$(TOP_TILE_FEED_TOLERANCE_PS) CLOCK_CLUSTER_SIZE=$(TOP_CLOCK_CLUSTER_SIZE) \
	CLOCK_CLUSTER_DIAMETER=$(TOP_CLOCK_CLUSTER_DIAMETER) $(TOP_CLOCK_WIRE_ENV)
TOP_CLOCK_WIRE_ENV = CLOCK_WIRE_RES=$(TOP_CLOCK_WIRE_RES) CLOCK_WIRE_CAP=$(TOP_CLOCK_WIRE_CAP)

$(TOP_DIR)/7_tree.stamp: $(TOP_DIR)/6_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_MACRO_LIBS_FF) $(TILE_SETUP) flow/top/cts.tcl flow/top/clock_tree.tcl flow/top/tile_clock.tcl \
	  flow/top/clock_split.tcl flow/clock_report.tcl $(TOP_FUNC_SDC) $(foreach corner,$(TOP_REPAIR_CORNERS),$(TILE_DIR)/reports/9_insertion_$(corner).txt) \
	  -- "corners=$(TOP_REPAIR_CORNERS)" \
	  $(subst ",,$(TOP_CLOCK_ENV)) clock_slew=$(TOP_CLOCK_SLEW_PS)

$(TOP_DIR)/7_tree.odb: $(TOP_DIR)/7_tree.stamp
	$(call openroad_stage,$(TOP_DIR),top/cts,7_tree,$(TOP_ENV) $(TOP_CLOCK_ENV) INPUT_ODB=$(TOP_DIR)/6_place.odb \
	  OUTPUT_ODB=$@ CORNERS="$(TOP_REPAIR_CORNERS)" CLOCK_SLEW_PS=$(TOP_CLOCK_SLEW_PS))

# scan chains in clock arrival order, then repair at SS and FF
$(TOP_DIR)/7_cts.stamp: $(TOP_DIR)/7_tree.odb $(TOP_SCAN_LIST) FORCE
	@$(STAMP) $@ $(TOP_DIR)/7_tree.odb $(TOP_SCAN_LIST) $(TOP_MACRO_LIBS_FF) flow/cts_repair.tcl flow/port_buffers.tcl flow/scan_restitch.tcl \
	  flow/scan_common.tcl flow/clock_report.tcl $(TOP_REPAIR_FILES) -- $(TOP_REPAIR_SETTINGS) \
	  scan_bin=$(TOP_SCAN_ARRIVAL_BIN) scan_levels=$(TOP_SCAN_CLOCK_LEVELS) port_buffer=$(TOP_PORT_BUFFER) "keep_off_end=$(TOP_SCAN_KEEP_OFF_END)" \
	  clock_slew=$(TOP_CLOCK_SLEW_PS) "clock_buffers=$(TOP_CLOCK_BUFFERS)" $(TOP_CLOCK_WIRE_ENV)

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/7_cts.stamp
	$(call openroad_stage,$(TOP_DIR),cts_repair,7_cts,$(TOP_ENV) $(TOP_CLOCK_WIRE_ENV) INPUT_ODB=$(TOP_DIR)/7_tree.odb OUTPUT_ODB=$@ \
	  CORNERS="$(TOP_REPAIR_CORNERS)" SCAN_LIST=$(TOP_SCAN_LIST) SCAN_CTS_LIST=$(TOP_SCAN_CTS_LIST) \
	  SCAN_KEEP_OFF_END="$(TOP_SCAN_KEEP_OFF_END)" SCAN_ARRIVAL_BIN_PS=$(TOP_SCAN_ARRIVAL_BIN) \
	  SCAN_CLOCK_LEVELS=$(TOP_SCAN_CLOCK_LEVELS) PORT_BUFFER=$(TOP_PORT_BUFFER) \
	  CLOCK_SLEW_PS=$(TOP_CLOCK_SLEW_PS) CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)")

$(TOP_SCAN_CTS_LIST): $(TOP_DIR)/7_cts.odb

# global route and repair on its parasitics
$(TOP_DIR)/8_grt.stamp: $(TOP_DIR)/7_cts.odb FORCE
	@$(STAMP) $@ $< flow/global_route.tcl $(TOP_REPAIR_FILES) -- $(TOP_REPAIR_SETTINGS) \
	  adjustment=$(TOP_ROUTE_ADJUSTMENT) iterations=$(TOP_GRT_ITERATIONS) allow_congestion=$(TOP_GRT_ALLOW_CONGESTION) layer=$(TOP_MAX_LAYER) \
	  setup=$(TOP_GRT_SETUP_REPAIR) guard=$(TOP_GRT_GUARD_LAYER) clock_layer=$(TOP_CLOCK_MIN_LAYER) $(TOP_CLOCK_WIRE_ENV)

$(TOP_DIR)/8_grt.odb: $(TOP_DIR)/8_grt.stamp
	$(call openroad_stage,$(TOP_DIR),global_route,8_grt,$(TOP_ENV) $(TOP_CLOCK_WIRE_ENV) CLOCK_MIN_LAYER=$(TOP_CLOCK_MIN_LAYER) \
	  INPUT_ODB=$(TOP_DIR)/7_cts.odb OUTPUT_ODB=$@ \
	  GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) GRT_ALLOW_CONGESTION=$(TOP_GRT_ALLOW_CONGESTION) \
	  CORNERS="$(TOP_REPAIR_CORNERS)" GRT_SETUP_REPAIR=$(TOP_GRT_SETUP_REPAIR) GRT_GUARD_LAYER=$(TOP_GRT_GUARD_LAYER))

# detailed route. The router's stubborn-tiles passes (from the eighth pass,
# number 7, on) took 30 GB at six threads and 46 GB at twelve on this top,
# and the kernel stopped three runs (run top-route-3) with 33 markers left,
# two of them beside other jobs. The route therefore runs at six threads
# whatever THREADS says, so that it fits the machine's 47 GB alone and
# repeats exactly. The end pass counts inclusively: ending after pass 10,
# run top-route-5 was stopped by the kernel in pass 9 at 41 GB, with 76
# markers after passes 7 and 8 (86 after pass 5), so the route ends after
# pass 8.
TOP_ROUTE_THREADS = 6
TOP_DRT_END_ITER ?= 8

# M6 keep-out over the strip, so that its clock runs take tracks that pass
# the grid's via pads (flow/top/strip_keepout.tcl)
$(TOP_DIR)/8_keepout.stamp: $(TOP_DIR)/8_grt.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/top/strip_keepout.tcl

$(TOP_DIR)/8_keepout.odb: $(TOP_DIR)/8_keepout.stamp
	$(call openroad_stage,$(TOP_DIR),top/strip_keepout,8_keepout,$(TOP_ENV) INPUT_ODB=$(TOP_DIR)/8_grt.odb OUTPUT_ODB=$@)

$(TOP_DIR)/9_route.stamp: $(TOP_DIR)/8_keepout.odb FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/detail_route.tcl -- layer=$(TOP_MAX_LAYER) end_iter=$(TOP_DRT_END_ITER) \
	  threads=$(TOP_ROUTE_THREADS)

$(TOP_DIR)/9_route.odb: override THREADS = $(TOP_ROUTE_THREADS)

$(TOP_DIR)/9_route.odb: $(TOP_DIR)/9_route.stamp
	$(call openroad_stage,$(TOP_DIR),detail_route,9_route,$(TOP_ENV) INPUT_ODB=$(TOP_DIR)/8_keepout.odb OUTPUT_ODB=$@ \
	  DRT_END_ITER=$(TOP_DRT_END_ITER))

# names without backslashes for the SPEF (flow/top/clock_names.tcl)
$(TOP_DIR)/9_names.odb: $(TOP_DIR)/9_route.odb flow/top/clock_names.tcl
	$(call openroad_stage,$(TOP_DIR),top/clock_names,9_names,$(TOP_ENV) INPUT_ODB=$< OUTPUT_ODB=$@)

TOP_ROUTED = $(TOP_DIR)/9_names.odb

# threshold-voltage ECO on the routed database, on by default (TOP_VT_ECO=0
# leaves it out; flow/top/vt_eco.tcl): swaps between the R, L and SL
# flavours of one footprint for the last setup and hold misses, so no wire
# changes. The functional session makes the swaps; a shift session of its
# own undoes any that the shift mode does not bear.
TOP_VT_ECO ?= 1
TOP_VT_SETUP_MARGIN ?= 5
TOP_VT_HOLD_MARGIN ?= 5
TOP_VT_MAX_SWAPS ?= 2000
# Before the timing swaps, the tile feeds and the register tree's delay
# buffers are trimmed by flavour on the extracted wires (flow/top/clock_trim.tcl)
TOP_CLOCK_TRIM ?= 1
# and the port registers' clocks brought within this distance of their mean
# where flavour swaps of their leaves can (the sign-off's limit is 50 ps)
TOP_PORT_SKEW_TARGET_PS ?= 40
TOP_VT_ENV = $(TOP_ENV) CORNERS="$(TOP_REPAIR_CORNERS)" CLOCK_TRIM=$(TOP_CLOCK_TRIM) \
	TILE_INSERTION_DIR=$(TILE_DIR)/reports TRUNK_RES=$(TOP_TRUNK_RES) TRUNK_CAP=$(TOP_TRUNK_CAP) \
	STRIP_RES=$(TOP_STRIP_RES) STRIP_CAP=$(TOP_STRIP_CAP) VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) \
	VT_HOLD_MARGIN=$(TOP_VT_HOLD_MARGIN) VT_MAX_SWAPS=$(TOP_VT_MAX_SWAPS) PORT_SKEW_TARGET_PS=$(TOP_PORT_SKEW_TARGET_PS)
$(TOP_DIR)/9_vt.stamp: $(TOP_ROUTED) FORCE
	@$(STAMP) $@ $< flow/top/vt_eco.tcl flow/top/clock_trim.tcl flow/top/tile_clock.tcl flow/finish.tcl $(TOP_REPAIR_FILES) \
	  $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF) $(foreach corner,$(TOP_REPAIR_CORNERS),$(TILE_DIR)/reports/9_insertion_$(corner).txt) -- \
	  "corners=$(TOP_REPAIR_CORNERS)" "fill=$(TOP_FILL_CELLS)" setup=$(TOP_VT_SETUP_MARGIN) hold=$(TOP_VT_HOLD_MARGIN) \
	  swaps=$(TOP_VT_MAX_SWAPS) clock_trim=$(TOP_CLOCK_TRIM) port_skew=$(TOP_PORT_SKEW_TARGET_PS)

# The ECO reads a finished copy of the routed database (nets named after
# their ports, as flow/finish.tcl leaves them) and its SPEF; the final
# stage then finishes the swapped database again.
TOP_VT_SPEF = $(TOP_DIR)/9_vt_in.SS.spef
TOP_VT_SPEF_LIST = $(foreach corner,$(TOP_REPAIR_CORNERS),$(corner) $(TOP_VT_SPEF))
$(TOP_DIR)/9_vt.odb: $(TOP_DIR)/9_vt.stamp
	$(call openroad_stage,$(TOP_DIR),finish,9_vt_in,$(TOP_ENV) INPUT_ODB=$(TOP_ROUTED) \
	  OUTPUT_ODB=$(TOP_DIR)/9_vt_in.odb FILL_CELLS="$(TOP_FILL_CELLS)" SPEF_CORNERS=SS)
	$(call openroad_stage,$(TOP_DIR),top/vt_eco,9_vt_func,$(TOP_VT_ENV) VT_MODE=func \
	  VT_SPEF="$(TOP_VT_SPEF_LIST)" INPUT_ODB=$(TOP_DIR)/9_vt_in.odb OUTPUT_ODB=$(TOP_DIR)/9_vt_func.odb)
	$(call openroad_stage,$(TOP_DIR),top/vt_eco,9_vt,$(TOP_VT_ENV) VT_MODE=shift \
	  VT_SPEF="$(TOP_VT_SPEF_LIST)" VT_SWAPS=$(TOP_DIR)/9_vt_func.swaps \
	  INPUT_ODB=$(TOP_DIR)/9_vt_func.odb OUTPUT_ODB=$@)

# Hold ECO after the VT ECO (flow/top/hold_eco.tcl; TOP_HOLD_ECO=0 leaves it
# out, and it runs only with the VT ECO): hold buffers for the checks into
# the tiles as flat timing reads them, only the new cells' nets rerouted.
# Each tile's clock pin takes the SDC's clock uncertainty (8 ps hold, 30 ps
# setup) plus what flat timing read worse than the tiles' timing models on
# the routed top before this ECO (hold 21.6 ps at FF, setup 30.1 ps at SS,
# into tile (0, 0)'s hit_in bits), hold rounded up: 8 + 25 and 30 + 30 ps
# (flow/top/tile_margins.tcl). The ECO repairs to TOP_HOLD_ECO_MARGIN and
# keeps the top's setup margin. It reads the VT ECO's database, which is
# finished, with the SPEF of the VT ECO's input: the swaps changed no wire.
# The clock roots' non-default rules are taken off before its detailed
# route: with them in place, a second detailed route of the routed top
# stops on a pin without access point (DRT-1231) on a net that no ECO
# touched.
TOP_HOLD_ECO ?= 1
TOP_TILE_HOLD_UNCERTAINTY ?= 33
TOP_TILE_SETUP_UNCERTAINTY ?= 60
TOP_HOLD_ECO_MARGIN ?= 5
$(TOP_DIR)/9_hold.stamp: $(TOP_DIR)/9_vt.odb FORCE
	@$(STAMP) $@ $< $(TOP_VT_SPEF) flow/top/hold_eco.tcl flow/top/tile_margins.tcl $(TOP_REPAIR_FILES) \
	  $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF) -- "corners=$(TOP_REPAIR_CORNERS)" \
	  tile_hold=$(TOP_TILE_HOLD_UNCERTAINTY) tile_setup=$(TOP_TILE_SETUP_UNCERTAINTY) hold=$(TOP_HOLD_ECO_MARGIN) \
	  setup=$(TOP_SETUP_MARGIN) buffers=$(TOP_HOLD_BUFFER_PERCENT) adjustment=$(TOP_ROUTE_ADJUSTMENT) layer=$(TOP_MAX_LAYER) \
	  guard=$(TOP_GRT_GUARD_LAYER) clock_layer=$(TOP_CLOCK_MIN_LAYER) end_iter=$(TOP_DRT_END_ITER) threads=$(TOP_ROUTE_THREADS)

$(TOP_DIR)/9_hold.odb: override THREADS = $(TOP_ROUTE_THREADS)

$(TOP_DIR)/9_hold.odb: $(TOP_DIR)/9_hold.stamp
	$(call openroad_stage,$(TOP_DIR),top/hold_eco,9_hold,$(TOP_ENV) CORNERS="$(TOP_REPAIR_CORNERS)" \
	  HOLD_MARGIN=$(TOP_HOLD_ECO_MARGIN) TILE_CELL=$(TILE) TILE_HOLD_UNCERTAINTY=$(TOP_TILE_HOLD_UNCERTAINTY) \
	  TILE_SETUP_UNCERTAINTY=$(TOP_TILE_SETUP_UNCERTAINTY) CLOCK_MIN_LAYER=$(TOP_CLOCK_MIN_LAYER) \
	  GRT_GUARD_LAYER=$(TOP_GRT_GUARD_LAYER) DRT_END_ITER=$(TOP_DRT_END_ITER) LOG_FILE=$(TOP_DIR)/logs/9_hold.log \
	  HOLD_SPEF="$(TOP_VT_SPEF_LIST)" INPUT_ODB=$(TOP_DIR)/9_vt.odb OUTPUT_ODB=$@)

TOP_FINAL_INPUT = $(if $(filter 11,$(TOP_VT_ECO)$(TOP_HOLD_ECO)),$(TOP_DIR)/9_hold.odb,$(if $(filter 1,$(TOP_VT_ECO)),$(TOP_DIR)/9_vt.odb,$(TOP_ROUTED)))

# fill, final database, netlist and parasitics, under the names that sign-off reads
$(TOP_DIR)/final.stamp: $(TOP_FINAL_INPUT) FORCE
	@$(STAMP) $@ $< $(TILE_SETUP) flow/finish.tcl -- "fill=$(TOP_FILL_CELLS)" "corners=$(TOP_CORNERS)"

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$(call openroad_stage,$(TOP_DIR),finish,final,$(TOP_ENV) INPUT_ODB=$(TOP_FINAL_INPUT) OUTPUT_ODB=$@ \
	  FILL_CELLS="$(TOP_FILL_CELLS)" SPEF_CORNERS="$(TOP_CORNERS)")

# GDS: the kit's cells and the tile's layout merged in. The SRAMs have no layout in the kit.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TILE_GDS) flow/gds.py
	$(PYTHON_KLAYOUT) flow/gds.py --def $(TOP_DIR)/final.def --top $(TOP) \
	  --lef $(TILE_TECH_LEF) $(TILE_CELL_LEFS) $(TOP_MACRO_LEFS) --gds $(TILE_CELL_GDS) $(TILE_GDS) \
	  --empty fakeram_256x64 fakeregfile_128x64 --out $@ > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@grep '^RESULT' $(TOP_DIR)/logs/gds.log

# final timing and clock figures, one corner a session on the extracted parasitics
TOP_REPORTS = $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/reports/final_$(corner).log \
	$(TOP_DIR)/reports/final_clock_$(corner).log) $(foreach corner,SS FF,$(TOP_DIR)/reports/final_shift_$(corner).log)
top-reports: $(TOP_REPORTS)

$(TOP_DIR)/reports/final_%.log: $(TOP_DIR)/final.odb flow/final_report.tcl flow/report_stage.tcl flow/clock_report.tcl $(TOP_FUNC_SDC)
	$(call openroad_stage,$(TOP_DIR),final_report,final_$*,$(TOP_ENV) INPUT_ODB=$< CORNERS=$* \
	  SPEF=$(TOP_DIR)/final.$*.spef SDC=$(TOP_FUNC_SDC) STAGE_NAME=final_$*)
	@cp $(TOP_DIR)/logs/final_$*.log $@

$(TOP_DIR)/reports/final_shift_%.log: $(TOP_DIR)/final.odb flow/final_report.tcl flow/report_stage.tcl flow/clock_report.tcl $(TOP_SHIFT_SDC)
	$(call openroad_stage,$(TOP_DIR),final_report,final_shift_$*,$(TOP_ENV) INPUT_ODB=$< CORNERS=$* \
	  SPEF=$(TOP_DIR)/final.$*.spef SDC=$(TOP_SHIFT_SDC) STAGE_NAME=final_shift_$*)
	@cp $(TOP_DIR)/logs/final_shift_$*.log $@

$(TOP_DIR)/reports/final_clock_%.log: $(TOP_DIR)/final.odb flow/top/clock_check.tcl flow/top/tile_clock.tcl \
	  flow/clock_report.tcl $(TOP_FUNC_SDC) $(TILE_DIR)/reports/9_insertion_%.txt
	$(call openroad_stage,$(TOP_DIR),top/clock_check,final_clock_$*,$(TOP_ENV) INPUT_ODB=$< CORNERS=$* \
	  SPEF=$(TOP_DIR)/final.$*.spef SDC=$(TOP_FUNC_SDC) STAGE_NAME=final_clock_$* TILE_INSERTION=$(TILE_DIR)/reports/9_insertion_$*.txt)
	@cp $(TOP_DIR)/logs/final_clock_$*.log $@

# hand-off views: abstract, timing model a corner, netlist, parasitics, constraints and GDS
TOP_VIEWS = $(TOP_DIR)/views
TOP_VIEW_FILES = $(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib \
	$(TOP_VIEWS)/$(TOP)_$(corner).spef) $(TOP_VIEWS)/$(TOP).v $(TOP_VIEWS)/$(TOP).func.sdc \
	$(TOP_VIEWS)/$(TOP).shift.sdc $(TOP_VIEWS)/$(TOP).gds
top-views: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/$(TOP).lef: $(TOP_DIR)/final.odb flow/views.tcl
	@mkdir -p $(@D)
	$(call openroad_stage,$(TOP_DIR),views,views_lef,$(TOP_ENV) INPUT_ODB=$< VIEW=lef OUTPUT=$@)

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_DIR)/final.odb flow/views.tcl $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	$(call openroad_stage,$(TOP_DIR),views,views_$*,$(TOP_ENV) INPUT_ODB=$< VIEW=lib CORNERS=$* \
	  SPEF=$(TOP_DIR)/final.$*.spef VIEW_SDC=$(TOP_FUNC_SDC) OUTPUT=$@)

$(TOP_VIEWS)/$(TOP)_%.spef: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.$*.spef $@

$(TOP_VIEWS)/$(TOP).v: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.v $@

$(TOP_VIEWS)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/$(TOP).gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# whole sign-off run of the top
top-signoff: $(TOP_DIR)/final.gds
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff/top_full

# checks and pictures
top-early: $(TOP_DIR)/6_place.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early_top_place

top-image: runs/$(TOP)_place.png

runs/$(TOP)_place.png: $(TOP_DIR)/6_place.odb flow/top/image.tcl
	$(TOP_ENV) INPUT_ODB=$< IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/top/image.tcl > $(TOP_DIR)/logs/image.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/image.log; exit 1; }

top-route-image: runs/$(TOP)_route.png

runs/$(TOP)_route.png: $(TOP_DIR)/final.odb flow/top/image.tcl
	$(TOP_ENV) INPUT_ODB=$< IMAGE=$(TOP_DIR)/route_full.png ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/top/image.tcl > $(TOP_DIR)/logs/route_image.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/route_image.log; exit 1; }
	pngquant --force --quality 40-80 --output $@ $(TOP_DIR)/route_full.png

top-clean:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.stamp $(TOP_DIR)/synth.v $(TOP_DIR)/abc.constr \
	  $(TOP_DIR)/*.def $(TOP_DIR)/*.gds $(TOP_DIR)/*.spef $(TOP_DIR)/final.v $(TOP_DIR)/scan_chains*.txt $(TOP_DIR)/*.swaps \
	  $(TOP_DIR)/views $(TOP_DIR)/logs $(TOP_DIR)/reports

clean:: top-clean
