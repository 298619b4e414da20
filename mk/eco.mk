# Functional ECO sources

ECO_DIR = $(BUILD_DIR)/eco
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl_*.patch))
ECO_TB_PATCHES := $(sort $(wildcard eco/tb_*.patch))
ECO_DESIGN_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(DESIGN_FILES))

.PHONY: eco-rtl eco-hold

# Apply patches to the copy, each only to the folder its name gives.
# Fuzz is refused, because a patch is written against frozen files and must match them exactly.
# $(1) folder, $(2) patches
define eco_apply
	@for patch in $(2); do \
	  echo "eco-rtl: applying $$patch to $(1)/"; \
	  if grep '^+++ ' $$patch | grep -v -q '^+++ [^/]*/$(1)/'; then \
	    echo "FAIL eco-rtl: $$patch changes files outside $(1)/"; exit 1; \
	  fi; \
	  if ! patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_DIR) -i $(CURDIR)/$$patch; then \
	    echo "FAIL eco-rtl: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
endef

# Copy the RTL and the testbench, patch the copies and lint the patched RTL like the base
eco-rtl:
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	$(call eco_apply,rtl,$(ECO_RTL_PATCHES))
	$(call eco_apply,tb,$(ECO_TB_PATCHES))
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $(DESIGN) $(ECO_DESIGN_FILES) $(ECO_DIR)/tb/models/*.sv
	@echo "PASS eco-rtl: $(words $(ECO_RTL_PATCHES)) RTL and $(words $(ECO_TB_PATCHES)) testbench patches applied, patched RTL lint clean"

# Run the RX FIFO alone against the hold rule, on the patched RTL unless ECO_HOLD_RTL names another
# folder. On the base RTL (ECO_HOLD_RTL=rtl) it must fail, because the base reads a frame at its second word.
ECO_HOLD_RTL ?= $(ECO_DIR)/rtl
ECO_HOLD_FILES = $(addprefix $(ECO_HOLD_RTL)/,gfpm_pkg.sv sram_256x64.sv clock_gate.sv frame_queue.sv fifo_banks.sv rx_fifo.sv)

eco-hold: eco-rtl
	rm -rf $(ECO_DIR)/hold_sim
	@echo "eco-hold: building rx_fifo_hold_tb on $(ECO_HOLD_RTL)"
	verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 --top-module rx_fifo_hold_tb --Mdir $(ECO_DIR)/hold_sim -o rx_fifo_hold_tb $(ECO_HOLD_FILES) $(ECO_DIR)/tb/models/*.sv eco/rx_fifo_hold_tb.sv > $(ECO_DIR)/hold_sim.log 2>&1 || { tail -20 $(ECO_DIR)/hold_sim.log; exit 1; }
	$(ECO_DIR)/hold_sim/rx_fifo_hold_tb

# Plan the read gate on the base's synthesized netlist, with the SS Liberty that eco.tcl passes
ECO_PLAN_NETLIST ?= $(BUILD_DIR)/synth.v
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_PLAN_LIBERTY = $(foreach vt,LVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib.gz) $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) $(ECO_LIB_DIR)/fakeram_256x64.lib
ECO_PLAN = $(CHECK_PYTHON) scripts/eco_read_gate.py --netlist $(ECO_PLAN_NETLIST) --liberty $(ECO_PLAN_LIBERTY)

.PHONY: eco-plan eco-plan-selftest

eco-plan: $(ECO_PLAN_NETLIST)
	$(ECO_PLAN) --json $(ECO_DIR)/plan/eco_patch.json --tcl $(ECO_DIR)/plan/eco_patch.tcl --patched $(ECO_DIR)/plan/eco_patched.v

# Show that the check of the patched flags fails on a start_ok input taken from the wrong bit
eco-plan-selftest: $(ECO_PLAN_NETLIST)
	$(call bad_case,$@,tests/cases/eco_read_gate_wrong_bit.py,eco_read_gate_wrong_bit,$(ECO_PLAN) --case tests/cases/eco_read_gate_wrong_bit.py,FAIL eco_read_gate: patched D pin of u_rx_fifo.words_ready differs)
	@echo "PASS $@: every bad case failed"

# ECO revision's own build: synthesis of the patched RTL and the layout on the base database
ECO_BUILD_DIR := build/$(DESIGN)_eco
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))

.PHONY: eco-synth eco-layout eco-stage eco-signoff

# Synthesize the patched copy with the base flow, for the sign-off's equivalence check
eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_BUILD_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# Apply the ECO to the base revision's final database, in the ECO's build folder
eco-layout: final
	$(MAKE) --no-print-directory eco-stage BUILD_DIR=$(ECO_BUILD_DIR) ECO_BASE_DIR=$(BUILD_DIR)

# ECO_LAYOUT_THREADS sets the ECO router's threads apart from ROUTE_THREADS, whose change would
# route the base revision's whole die again on the way to its final database. The stage runs its
# edits, the route of the changed nets with every other net held (flow/lib/route_session.tcl) and
# its finish in three sessions; the finish checks the router's rules over the routed nets and sends
# the nets of a marker, with the routed ones, to another round of the last two
# (flow/lib/held_route.tcl, at most four rounds).
ECO_LAYOUT_THREADS ?= $(ROUTE_THREADS)
eco-stage:
	$(call stage,eco,,flow/$(DESIGN)/eco.tcl scripts/eco_read_gate.py flow/lib/parasitics.tcl flow/lib/incremental_route.tcl flow/lib/held_route.tcl flow/lib/held_route_check.tcl flow/lib/route_session.tcl flow/$(DESIGN)/eco_wires.tcl flow/$(DESIGN)/eco_wires_check.tcl flow/$(DESIGN)/fillers.tcl flow/lib/layout_image.py $(ECO_BASE_DIR)/final.stamp $(SETUP) $(FLOW_LIB) $(SDC),( ECO_PART=edit ECO_BASE_DIR=$(ECO_BASE_DIR) $(OPENROAD) flow/$(DESIGN)/eco.tcl || exit 1; for round in 1 2 3 4; do ROUTE_DIR=$(BUILD_DIR)/eco_held_route ROUTE_THREADS=$(ECO_LAYOUT_THREADS) $(DETAILED_ROUTE) flow/lib/route_session.tcl && ECO_PART=finish HELD_ROUTE_ROUND=$$round ECO_BASE_DIR=$(ECO_BASE_DIR) $(OPENROAD) flow/$(DESIGN)/eco.tcl || exit 1; [ -e $(BUILD_DIR)/eco_held_route/again ] || exit 0; done; exit 1 ),$(BUILD_DIR)/eco.gds)

# Sign off the ECO revision against the same limits, with its own configuration
eco-signoff: eco-layout eco-synth
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco
