# Four-state reset runs, scan shift runs and the sustained-rate count

SIM_DIR = $(BUILD)/sim
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator
SIM_THREADS ?= 2

SIM_TOP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MACRO_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
SIM_ICG_MODEL = tb/models/icg_cell_model.v

.PHONY: reset-x reset-x-tile reset-x-top reset-x-fail

# Four-state reset: $(call reset_x_run,RUN,TOP,BENCH,RTL,MODELS,COPY_OPTIONS,PLUSARGS,VERDICT).
# The RTL is copied first, with the lines that Icarus 13 cannot elaborate
# rewritten and listed in rtl.log. The run passes when the bench prints VERDICT.
define reset_x_run
	@rm -rf $(SIM_DIR)/$(1) && mkdir -p $(SIM_DIR)/$(1)
	@echo "$(1): icarus $(3) $(7), log in $(SIM_DIR)/$(1)/sim.log"
	@$(PYTHON) scripts/sim/icarus_rtl.py --out $(SIM_DIR)/$(1)/rtl --top $(2) $(6) --models $(5) -- $(4) \
	  > $(SIM_DIR)/$(1)/rtl.log 2>&1 || { cat $(SIM_DIR)/$(1)/rtl.log; exit 1; }
	@grep -h '^RESULT\|^SKIP_RESET' $(SIM_DIR)/$(1)/rtl.log
	@$(IVERILOG) -g2012 -gsupported-assertions -s $(3) -o $(SIM_DIR)/$(1)/bench.vvp \
	  -f $(SIM_DIR)/$(1)/rtl/files.f $(5) tb/$(3).sv > $(SIM_DIR)/$(1)/compile.log 2>&1 \
	  || { cat $(SIM_DIR)/$(1)/compile.log; exit 1; }
	@$(VVP) -n $(SIM_DIR)/$(1)/bench.vvp $(7) > $(SIM_DIR)/$(1)/sim.log 2>&1 || true
	@grep -h '^ERROR' $(SIM_DIR)/$(1)/sim.log | head -n 5
	@grep -h '^RESULT' $(SIM_DIR)/$(1)/sim.log || { echo "RESULT $(1) FAIL: no result line"; exit 1; }
	@grep -q '^RESULT [a-z_]* $(8):' $(SIM_DIR)/$(1)/sim.log
endef

reset-x: reset-x-tile reset-x-top

reset-x-tile:
	$(call reset_x_run,reset_x_tile,scu_tile,reset_x_tile_tb,$(TILE_RTL),$(SIM_ICG_MODEL),,,PASS)

reset-x-top:
	$(call reset_x_run,reset_x_top,holdenite_scu,reset_x_tb,$(SIM_TOP_RTL),$(SIM_MACRO_MODELS) $(SIM_ICG_MODEL),,,PASS)

# Each of these must fail: ports checked before the reset reaches them, and a
# copy of the RTL with one register left out of its reset.
reset-x-fail:
	$(call reset_x_run,reset_x_fail_early_tile,scu_tile,reset_x_tile_tb,$(TILE_RTL),$(SIM_ICG_MODEL),,+check_from=1,FAIL)
	$(call reset_x_run,reset_x_fail_skip_tile,scu_tile,reset_x_tile_tb,$(TILE_RTL),$(SIM_ICG_MODEL),--skip-reset scu_tile.sv:verdict_q,,FAIL)
	$(call reset_x_run,reset_x_fail_skip_top,holdenite_scu,reset_x_tb,$(SIM_TOP_RTL),$(SIM_MACRO_MODELS) $(SIM_ICG_MODEL),--skip-reset scu_request_rx.sv:tail,,FAIL)
	@echo "RESULT reset-x-fail PASS: every bad run failed its check"

# Scan shift through every chain of the netlists, cells from the kit's Liberty.
# SCAN_TILE_ODB and SCAN_TOP_ODB may name an earlier stage that has its chains
# (then SCAN_TILE_CHAINS and SCAN_TOP_CHAINS name the list after placement).
SCAN_TILE_ODB ?= $(BUILD)/scu_tile/9_final.odb
SCAN_TILE_CHAINS ?= $(BUILD)/scu_tile/scan_chains_cts.txt
SCAN_TOP_ODB ?= $(BUILD)/holdenite_scu/final.odb
SCAN_TOP_CHAINS ?= $(BUILD)/holdenite_scu/scan_chains_cts.txt
SCAN_CELLS = $(SIM_DIR)/cells/asap7_cells.v
SCAN_ROWS = $(shell sed -n 's/.*localparam int ROWS = \([0-9]*\);.*/\1/p' rtl/scu_pkg.sv)

# Verilator's C++ is compiled without optimization: the build takes a third of
# the time, and a run of a few thousand shift cycles stays short.
SCAN_VERILATOR = $(VERILATOR) --binary --timing --build-jobs $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MULTIDRIVEN --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

.PHONY: scan-cells scan-tile scan-block scan-fail

scan-cells: $(SCAN_CELLS)

$(SCAN_CELLS): scripts/sim/scan_cells.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT_V=$@ $(YOSYS) -q -c scripts/sim/scan_cells.tcl > $(@D)/cells.log 2>&1 \
	  || { tail -n 20 $(@D)/cells.log; exit 1; }
	@grep '^RESULT' $(@D)/cells.log

# netlist without filler and tap cells: $(call scan_netlist,ODB,VERILOG)
define scan_netlist
	INPUT_ODB=$(1) OUTPUT_V=$(2) $(OPENROAD) -no_init -no_splash -exit scripts/sim/scan_netlist.tcl \
	  > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
	@grep '^RESULT' $(2).log
endef

# build and shift: $(call scan_run,RUN,BENCH,FILES,VERDICT)
define scan_run
	@echo "$(1): verilator $(2), log in $(SIM_DIR)/$(1)/sim.log"
	$(SCAN_VERILATOR) --top-module $(2) -Mdir $(SIM_DIR)/$(1)/obj -o sim $(3) \
	  > $(SIM_DIR)/$(1)/verilate.log 2>&1 || { tail -n 30 $(SIM_DIR)/$(1)/verilate.log; exit 1; }
	@$(SIM_DIR)/$(1)/obj/sim +expect=$(SIM_DIR)/$(1)/expect.txt > $(SIM_DIR)/$(1)/sim.log 2>&1 || true
	@grep -h '^RESULT' $(SIM_DIR)/$(1)/sim.log || { tail -n 20 $(SIM_DIR)/$(1)/sim.log; exit 1; }
	@grep -q '^RESULT scan shift $(4):' $(SIM_DIR)/$(1)/sim.log
endef

scan-tile: $(SCAN_CELLS)
	@rm -rf $(SIM_DIR)/scan_tile && mkdir -p $(SIM_DIR)/scan_tile
	$(call scan_netlist,$(SCAN_TILE_ODB),$(SIM_DIR)/scan_tile/scu_tile.v)
	$(PYTHON) scripts/sim/scan_expect.py --tile-chains $(SCAN_TILE_CHAINS) \
	  --tile-netlist $(SIM_DIR)/scan_tile/scu_tile.v --out $(SIM_DIR)/scan_tile/expect.txt
	$(call scan_run,scan_tile,scan_shift_tile_tb,tb/scan_shift_tile_tb.sv tb/scan_shift_check.sv \
	  $(SIM_DIR)/scan_tile/scu_tile.v $(SCAN_CELLS),PASS)

scan-block: $(SCAN_CELLS)
	@rm -rf $(SIM_DIR)/scan_block && mkdir -p $(SIM_DIR)/scan_block
	$(call scan_netlist,$(SCAN_TILE_ODB),$(SIM_DIR)/scan_block/scu_tile.v)
	$(call scan_netlist,$(SCAN_TOP_ODB),$(SIM_DIR)/scan_block/holdenite_scu.v)
	$(PYTHON) scripts/sim/scan_expect.py --tile-chains $(SCAN_TILE_CHAINS) \
	  --tile-netlist $(SIM_DIR)/scan_block/scu_tile.v --top-chains $(SCAN_TOP_CHAINS) \
	  --top-netlist $(SIM_DIR)/scan_block/holdenite_scu.v --rows $(SCAN_ROWS) --out $(SIM_DIR)/scan_block/expect.txt
	$(call scan_run,scan_block,scan_shift_tb,rtl/scu_pkg.sv tb/scan_shift_tb.sv tb/scan_shift_check.sv \
	  $(SIM_DIR)/scan_block/holdenite_scu.v $(SIM_DIR)/scan_block/scu_tile.v $(SIM_MACRO_MODELS) $(SCAN_CELLS),PASS)

# Must fail: the tile netlist with one scan flop's SI moved to its predecessor's net
scan-fail: $(SCAN_CELLS)
	@rm -rf $(SIM_DIR)/scan_fail && mkdir -p $(SIM_DIR)/scan_fail
	$(call scan_netlist,$(SCAN_TILE_ODB),$(SIM_DIR)/scan_fail/scu_tile_good.v)
	$(PYTHON) scripts/sim/scan_break_chain.py --netlist $(SIM_DIR)/scan_fail/scu_tile_good.v \
	  --chains $(SCAN_TILE_CHAINS) --out $(SIM_DIR)/scan_fail/scu_tile.v
	$(PYTHON) scripts/sim/scan_expect.py --tile-chains $(SCAN_TILE_CHAINS) \
	  --tile-netlist $(SIM_DIR)/scan_fail/scu_tile.v --out $(SIM_DIR)/scan_fail/expect.txt
	$(call scan_run,scan_fail,scan_shift_tile_tb,tb/scan_shift_tile_tb.sv tb/scan_shift_check.sv \
	  $(SIM_DIR)/scan_fail/scu_tile.v $(SCAN_CELLS),FAIL)
	@echo "RESULT scan-fail PASS: the broken chain failed its check"

# Sustained rate: scu_tb with tb/array_count.sv as a second top, which counts
# the jobs entering each row's first tile and holds them against job_count.
# Icarus 13 cannot elaborate the bench's associative arrays, so Verilator
# builds it. THROUGHPUT_REPLACE names files that stand in for the design
# files of the same name. The four-row runs build the bench a second time,
# with a copy of the package in which ROWS is 4.
THROUGHPUT_DIR = $(SIM_DIR)/throughput
THROUGHPUT_REPLACE ?=
THROUGHPUT_RTL = $(foreach file,$(SIM_TOP_RTL),$(or $(filter %/$(notdir $(file)),$(THROUGHPUT_REPLACE)),$(file)))
THROUGHPUT_FIRST_RUNS = workload:tile_tests_per_1000_cycles leafheavy:leafheavy_tile_tests_per_1000_cycles
THROUGHPUT_RUNS = $(THROUGHPUT_FIRST_RUNS) \
	$(foreach run,sustained_0111 sustained_0001 sustained_0010 sustained_0100 sustained_leaves_0111,\
	$(run):rows3_$(run)_tile_tests_per_1000_cycles)
THROUGHPUT_ROWS4_RUNS = $(foreach run,sustained_1111 sustained_0001 sustained_0010 sustained_0100 sustained_1000,\
	$(run):rows4_$(run)_tile_tests_per_1000_cycles)
THROUGHPUT_ROWS4_PACKAGE = $(THROUGHPUT_DIR)/rows4/scu_pkg.sv
THROUGHPUT_ROWS4_RTL = $(foreach file,$(THROUGHPUT_RTL),$(if $(filter %/scu_pkg.sv,$(file)),$(THROUGHPUT_ROWS4_PACKAGE),$(file)))

# The two builds run side by side, each with half of SIM_THREADS.
THROUGHPUT_BUILD_JOBS = $(if $(THROUGHPUT_ROWS4_RUNS),$(shell echo $$(( $(SIM_THREADS) > 1 ? $(SIM_THREADS) / 2 : 1 ))),$(SIM_THREADS))
THROUGHPUT_VERILATOR = $(VERILATOR) --binary --timing --build-jobs $(THROUGHPUT_BUILD_JOBS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP

.PHONY: throughput throughput-fail throughput-build throughput-build-rows4

# Build the bench: $(call throughput_build,DIRECTORY,RTL). MAKEFLAGS is
# cleared so that Verilator's own make keeps its build jobs instead of joining
# the two job slots of the make that runs both builds.
define throughput_build
	@MAKEFLAGS= $(THROUGHPUT_VERILATOR) -Mdir $(1)/obj -o sim $(2) $(SIM_MACRO_MODELS) $(SIM_ICG_MODEL) \
	  tb/scu_tb.sv tb/array_count.sv > $(1)/verilate.log 2>&1 \
	  || { tail -n 30 $(1)/verilate.log; exit 1; }
endef

# Each run passes on BENCH PASS and a PASS line of the count. The leafheavy
# figure has no limit, but a run without its figure still fails. A failed run
# is listed and the next goes on: $(call throughput_runs,DIRECTORY,RUNS,LABEL).
define throughput_runs
	@for entry in $(2); do \
	  run=$${entry%%:*}; figure=$${entry##*:}; jobs=$${figure%tile_tests_per_1000_cycles}jobs; log=$(1)/$$run.log; \
	  status=0; \
	  $(1)/obj/sim +test=$$run +period_ns=1 > $$log 2>&1; \
	  echo "$$run$(3):"; \
	  grep -h -e '^array count' -e '^  row ' -e '^  request link' -e '^  job_count' -e '^counting window' -e '^  last request' -e '^end order' -e '^ERROR' \
	    -e '^ESTIMATE' $$log | head -n 20; \
	  grep -h -e "^FIGURE $$jobs " $$log; \
	  grep -h -e "^FIGURE $$figure " $$log || { echo "RESULT throughput FAIL: $$run gave no figure line"; status=1; }; \
	  grep -h '^RESULT throughput' $$log || { echo "RESULT throughput FAIL: $$run gave no result line"; status=1; }; \
	  grep -q '^RESULT throughput PASS' $$log || status=1; \
	  grep -h '^BENCH' $$log || { echo "$$run: the bench gave no verdict"; status=1; }; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	  [ $$status -eq 0 ] || echo "$$run$(3)" >> $(THROUGHPUT_DIR)/failed; \
	done
endef

throughput:
	@rm -rf $(THROUGHPUT_DIR) && mkdir -p $(THROUGHPUT_DIR)
	@echo "throughput: verilator scu_tb and array_count, logs in $(THROUGHPUT_DIR)"
	@$(foreach file,$(THROUGHPUT_REPLACE),$(if $(filter %/$(notdir $(file)),$(SIM_TOP_RTL)),,\
	  echo "throughput: $(file) replaces no design file"; exit 1;)) true
	@$(if $(THROUGHPUT_REPLACE),echo "throughput: design files replaced by $(THROUGHPUT_REPLACE)")
	@$(MAKE) --no-print-directory -j2 throughput-build $(if $(THROUGHPUT_ROWS4_RUNS),throughput-build-rows4)
	$(call throughput_runs,$(THROUGHPUT_DIR),$(THROUGHPUT_RUNS),)
	$(if $(THROUGHPUT_ROWS4_RUNS),$(call throughput_runs,$(THROUGHPUT_DIR)/rows4,$(THROUGHPUT_ROWS4_RUNS), (ROWS = 4)))
	@[ ! -f $(THROUGHPUT_DIR)/failed ] \
	  || { echo "RESULT throughput FAIL: failed runs $$(paste -s -d, $(THROUGHPUT_DIR)/failed)"; exit 1; }

throughput-build:
	$(call throughput_build,$(THROUGHPUT_DIR),$(THROUGHPUT_RTL))

# the package with ROWS set to 4
throughput-build-rows4:
	@mkdir -p $(THROUGHPUT_DIR)/rows4
	@sed -e 's/localparam int ROWS = 3;/localparam int ROWS = 4;/' $(filter %/scu_pkg.sv,$(THROUGHPUT_RTL)) \
	  > $(THROUGHPUT_ROWS4_PACKAGE)
	@[ $$(grep -c 'localparam int ROWS = 4;' $(THROUGHPUT_ROWS4_PACKAGE)) -eq 1 ] \
	  || { echo "throughput: ROWS was not set to 4 in the package copy"; exit 1; }
	@echo "throughput: four rows, package copied to $(THROUGHPUT_ROWS4_PACKAGE)"
	$(call throughput_build,$(THROUGHPUT_DIR)/rows4,$(THROUGHPUT_ROWS4_RTL))

# Must fail: a copy of the row dispatcher without the root's priority, so a
# new walk's root waits its turn by age like any other job. Only the runs
# that catch it are run, on the three-row build.
THROUGHPUT_FAIL_DIR = $(SIM_DIR)/throughput_fail
THROUGHPUT_FAIL_RUNS = $(filter workload:% sustained_0111:%,$(THROUGHPUT_RUNS))
throughput-fail:
	@rm -rf $(THROUGHPUT_FAIL_DIR) && mkdir -p $(THROUGHPUT_FAIL_DIR)
	@sed -e "s/(!root_last \&\& (eligible \& slot_root) != '0) ? (eligible \& slot_root) : eligible;/eligible;/" \
	  rtl/scu_row_dispatcher.sv > $(THROUGHPUT_FAIL_DIR)/scu_row_dispatcher.sv
	@[ $$(grep -c '^  assign candidate = eligible;$$' $(THROUGHPUT_FAIL_DIR)/scu_row_dispatcher.sv) -eq 1 ] \
	  && ! cmp -s rtl/scu_row_dispatcher.sv $(THROUGHPUT_FAIL_DIR)/scu_row_dispatcher.sv \
	  || { echo "throughput-fail: the root's priority was not found"; exit 1; }
	@if $(MAKE) --no-print-directory throughput THROUGHPUT_DIR=$(THROUGHPUT_FAIL_DIR)/run \
	  THROUGHPUT_REPLACE=$(THROUGHPUT_FAIL_DIR)/scu_row_dispatcher.sv \
	  THROUGHPUT_RUNS="$(THROUGHPUT_FAIL_RUNS)" THROUGHPUT_ROWS4_RUNS= > $(THROUGHPUT_FAIL_DIR)/make.log 2>&1; then \
	  cat $(THROUGHPUT_FAIL_DIR)/make.log; echo "RESULT throughput-fail FAIL: the broken dispatcher passed"; exit 1; fi
	@grep -e '^[a-z_0-9]*:$$' -e '^  row ' -e '^FIGURE' -e '^RESULT' $(THROUGHPUT_FAIL_DIR)/make.log | uniq
	@grep -q '^RESULT throughput FAIL: [0-9]* tests per tile per 1000 cycles, at least' $(THROUGHPUT_FAIL_DIR)/make.log \
	  && grep -q '^RESULT throughput FAIL: [0-9]* tests per tile per 1000 cycles, [0-9]* of [0-9]* jobs' \
	  $(THROUGHPUT_FAIL_DIR)/make.log \
	  || { cat $(THROUGHPUT_FAIL_DIR)/make.log; echo "RESULT throughput-fail FAIL: no rate failure in the log"; exit 1; }
	@echo "RESULT throughput-fail PASS: the broken dispatcher failed the rate check"
