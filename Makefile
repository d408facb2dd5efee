# Holdenite-SCU implementation flow

# Threads of each flow stage. The tile's stages gave the same databases at
# four threads as at eight, but the top's global placement did not, and the top's
# layout follows it; the recorded figures (runs/signoff.csv) are of eight
# threads, so a plain make signoff runs at eight
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

STAMP = $(PYTHON) flow/stamp.py
LIB_CACHE = $(BUILD)/lib

# Settings every level shares
export FLOW_HOME PLATFORM_DIR THREADS
export FLOW_DIR = flow
export LIB_CACHE
CLOCK_PERIOD_PS = 1000
TRACK_GRID = 0.192
MAX_LAYER = M6

.DELETE_ON_ERROR:
.PHONY: all clean FORCE help
FORCE:

all: tile-place

help:
	@echo "tile-synth tile-scan tile-floorplan tile-pdn tile-pins tile-gpl tile-place"
	@echo "tile-check tile-early tile-image tile-clean clean  (THREADS=$(THREADS))"

# Uncompressed Liberty for ABC, which reads no gzip
$(LIB_CACHE)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

# One OpenROAD session a stage: $(call openroad_stage,LEVEL_DIR,SCRIPT,STAGE,ENVIRONMENT)
define openroad_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "$(3): openroad flow/$(2).tcl, log in $(1)/logs/$(3).log"
	@start=$$(date +%s); \
	$(4) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/$(2).tcl > $(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(3).log; exit 1; }; \
	echo "RESULT $(3) took $$(( $$(date +%s) - start )) s" >> $(1)/logs/$(3).log
	@grep -h '^RESULT' $(1)/logs/$(3).log || true
endef

include flow/tile.mk
-include flow/top.mk

clean:: tile-clean
	rm -rf $(LIB_CACHE)

-include flow/ci.mk
-include flow/sim.mk
-include flow/checks.mk
-include flow/handoff.mk

# Whole sign-off from a clean checkout: both levels to GDS and views, the
# sign-off command on each level, then the project's own simulations and
# checks. The tile's sign-off runs beside the top's flow. A failing step
# does not stop the later ones, but fails the target.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) tile-gds tile-reports tile-views || exit 1; \
	mkdir -p $(BUILD); rm -f $(BUILD)/tile-signoff.failed; \
	{ $(MAKE) tile-signoff > $(BUILD)/tile-signoff.log 2>&1 || touch $(BUILD)/tile-signoff.failed; } & \
	$(MAKE) top-gds top-reports top-views || { wait; exit 1; }; \
	wait; cat $(BUILD)/tile-signoff.log; \
	if [ -f $(BUILD)/tile-signoff.failed ]; then status=1; fi; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) throughput || status=1; \
	$(MAKE) scan-tile scan-block || status=1; \
	$(MAKE) checks || status=1; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo all steps passed || echo some steps failed )"; \
	exit $$status
