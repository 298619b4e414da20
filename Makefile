# Elgon-GFPM build

DESIGN := elgon_gfpm
BUILD_DIR ?= build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs
RTL_FILES ?= rtl/gfpm_pkg.sv $(filter-out rtl/gfpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OPENROAD := openroad -no_init -exit
YOSYS := yosys
TIMING_DRIVEN ?= 1
export BUILD_DIR RTL_FILES TIMING_DRIVEN TMPDIR := /tmp

FLOW_LIB := flow/lib/platform.tcl flow/lib/open.tcl flow/lib/pins.tcl flow/lib/report.tcl
SETUP := flow/$(DESIGN)/setup.tcl
SDC := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
TOOLS := $(shell $(YOSYS) -V; $(OPENROAD) -version 2>/dev/null | head -1)

# Run a stage unless its stamp already holds the hash of its inputs and of the stage before it.
# Hashes follow file contents, not dates, because each checkout lays the files anew.
# $(1) stage, $(2) upstream stage or empty, $(3) input files, $(4) command, $(5) output
define stage
	@mkdir -p $(LOG_DIR)
	@hash=$$( { cat $(if $(2),$(BUILD_DIR)/$(2).stamp) /dev/null; sha256sum $(3); echo '$(4) $(TOOLS)'; } | sha256sum | cut -c1-16 ); \
	if [ -f $(5) ] && [ "$$(cat $(BUILD_DIR)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): up to date ($$hash)"; \
	else \
	  rm -f $(BUILD_DIR)/$(1).stamp; \
	  echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(4) > $(LOG_DIR)/$(1).log 2>&1; then tail -20 $(LOG_DIR)/$(1).log; echo "$(1): failed"; exit 1; fi; \
	  echo $$hash > $(BUILD_DIR)/$(1).stamp; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: all synth floorplan pdn place global_place clock_tree cts clock_slew global_route route fill vt_eco slew_eco eco_repair timing_eco incremental_eco closure_eco final views pin-order-doc views-check views-check-selftest check-floorplan check-floorplan-selftest check-layout check-layout-selftest check-eco-wires check-eco-wires-selftest ir-estimate early signoff clean

all: place

synth:
	$(call stage,synth,,$(RTL_FILES) flow/$(DESIGN)/synth.tcl $(SETUP) flow/lib/platform.tcl,$(YOSYS) -c flow/$(DESIGN)/synth.tcl,$(BUILD_DIR)/synth.v)

floorplan: synth
	$(call stage,floorplan,synth,flow/$(DESIGN)/floorplan.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/floorplan.tcl,$(BUILD_DIR)/floorplan.odb)

pdn: floorplan
	$(call stage,pdn,floorplan,flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/pdn_grid.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/pdn.tcl,$(BUILD_DIR)/pdn.odb)

place: pdn
	$(call stage,place,pdn,flow/$(DESIGN)/place.tcl flow/$(DESIGN)/scan.tcl flow/lib/clock.tcl $(SETUP) $(FLOW_LIB) $(SDC),TIMING_DRIVEN=$(TIMING_DRIVEN) $(OPENROAD) flow/$(DESIGN)/place.tcl,$(BUILD_DIR)/place.odb)

# Global placement and scan stitching alone, legalized, for CI. Placement for wirelength is
# enough there, since CI judges no slack.
global_place: pdn
	$(call stage,global_place,pdn,flow/$(DESIGN)/global_place.tcl flow/$(DESIGN)/scan.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/global_place.tcl,$(BUILD_DIR)/global_place.odb)

clock_tree: place
	$(call stage,clock_tree,place,flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/clock_settings.tcl flow/$(DESIGN)/scan.tcl flow/lib/clock.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/clock.tcl,$(BUILD_DIR)/clock_tree.odb)

cts: clock_tree
	$(call stage,cts,clock_tree,flow/$(DESIGN)/clock_repair.tcl flow/$(DESIGN)/clock_settings.tcl flow/$(DESIGN)/scan.tcl flow/$(DESIGN)/scan_order.tcl flow/lib/clock.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/clock_repair.tcl,$(BUILD_DIR)/cts.odb)

clock_slew: cts
	$(call stage,clock_slew,cts,flow/$(DESIGN)/clock_slew.tcl flow/$(DESIGN)/clock_settings.tcl flow/lib/clock.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/clock_slew.tcl,$(BUILD_DIR)/clock_slew.odb)

global_route: clock_slew
	$(call stage,global_route,clock_slew,flow/$(DESIGN)/global_route.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/global_route.tcl,$(BUILD_DIR)/global_route.odb)

# The detailed router keeps every finished worker's checker until its batch of about 850 workers
# ends, about 33 MB a worker on this die, which took run 22's route to 47.7 GB with glibc's
# allocator. jemalloc with a background thread gives that memory back at each batch's end.
ROUTE_ALLOCATOR ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
DETAILED_ROUTE = $(if $(wildcard $(ROUTE_ALLOCATOR)),LD_PRELOAD=$(ROUTE_ALLOCATOR) MALLOC_CONF=background_thread:true,$(error jemalloc, which the detailed routes need, is not at $(ROUTE_ALLOCATOR): install libjemalloc2)) $(OPENROAD)
ROUTE_THREADS ?= 14

route: global_route
	$(call stage,route,global_route,flow/$(DESIGN)/route.tcl $(SETUP) $(FLOW_LIB) $(SDC),ROUTE_THREADS=$(ROUTE_THREADS) $(DETAILED_ROUTE) flow/$(DESIGN)/route.tcl,$(BUILD_DIR)/route.odb)

fill: route
	$(call stage,fill,route,flow/$(DESIGN)/fill.tcl flow/$(DESIGN)/fillers.tcl flow/lib/parasitics.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/fill.tcl,$(BUILD_DIR)/fill.odb)

# Vt ECO on the filled route: the data cells of the last setup misses and the drivers of the last
# slew misses take their SLVT twins, which keep every pin and wire, so nothing is routed again
vt_eco: fill
	$(call stage,vt_eco,fill,flow/$(DESIGN)/vt_eco.tcl flow/lib/incremental_route.tcl flow/lib/parasitics.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/vt_eco.tcl,$(BUILD_DIR)/vt_eco.odb)

# Slew ECO on the Vt ECO's database, the default source of the final database: a buffer on each long
# data net whose pins the extracted wires put over the slew aim at SS, and delay in front of the
# SRAM clock branch when its lead is over the specification's window. The edits and the
# incremental global route run in one session; the changed nets are routed in a session of their
# own with every other net held as fixed wiring (flow/lib/route_session.tcl); a third session lays
# their wires and checks the router's rules over their area with every net as a regular net. A
# marker there sends its nets with the routed ones to another round of the route session and the
# third session (flow/lib/held_route.tcl, at most four rounds); once none is left, the third session
# puts the fillers back and judges the result on its extracted wires.
# SLEW_ECO_THREADS sets the router's threads apart from ROUTE_THREADS, whose change would route the
# whole die again.
SLEW_ECO_THREADS ?= $(ROUTE_THREADS)
slew_eco: vt_eco
	$(call stage,slew_eco,vt_eco,flow/$(DESIGN)/slew_eco.tcl flow/lib/route_session.tcl flow/$(DESIGN)/eco_wires.tcl flow/$(DESIGN)/eco_wires_check.tcl flow/lib/incremental_route.tcl flow/lib/held_route.tcl flow/lib/held_route_check.tcl flow/lib/clock.tcl flow/$(DESIGN)/clock_settings.tcl flow/$(DESIGN)/fillers.tcl flow/lib/parasitics.tcl $(SETUP) $(FLOW_LIB) $(SDC),( SLEW_ECO_PART=edit $(OPENROAD) flow/$(DESIGN)/slew_eco.tcl || exit 1; for round in 1 2 3 4; do ROUTE_DIR=$(BUILD_DIR)/slew_eco_route ROUTE_THREADS=$(SLEW_ECO_THREADS) $(DETAILED_ROUTE) flow/lib/route_session.tcl && SLEW_ECO_PART=finish HELD_ROUTE_ROUND=$$round $(OPENROAD) flow/$(DESIGN)/slew_eco.tcl || exit 1; [ -e $(BUILD_DIR)/slew_eco_route/again ] || exit 0; done; exit 1 ),$(BUILD_DIR)/slew_eco.odb)

# Timing ECOs, kept for reference and run only by name or through FINAL_FROM.
# Timing ECO on the filled route: repairs timed on the fill stage's extraction, made in the global
# router's incremental mode, with new guides for the nets that they touch (eco_repair). Two routes
# follow it. timing_eco routes the changed nets in a session of its own with the other nets held
# (eco_route.tcl), then in a second session that checks every wire and routes again the nets that
# its markers name (eco_fix.tcl), fills and extracts. incremental_eco runs the router's own
# incremental route of the changed nets beside every wire that stays, fills and extracts; it
# replaces timing_eco once it routes clean. ECO_ROUTE_THREADS sets the routers' threads.
eco_repair: fill
	$(call stage,eco_repair,fill,flow/$(DESIGN)/eco_repair.tcl flow/$(DESIGN)/clock_settings.tcl flow/$(DESIGN)/fillers.tcl flow/lib/clock.tcl flow/lib/parasitics.tcl flow/lib/incremental_route.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/eco_repair.tcl,$(BUILD_DIR)/eco_repair.odb)

timing_eco: eco_repair
	$(call stage,timing_eco,eco_repair,flow/$(DESIGN)/timing_eco.tcl flow/$(DESIGN)/eco_route.tcl flow/$(DESIGN)/eco_fix.tcl flow/$(DESIGN)/eco_guides.tcl flow/$(DESIGN)/eco_wires.tcl flow/$(DESIGN)/eco_wires_check.tcl flow/$(DESIGN)/fillers.tcl flow/lib/parasitics.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/timing_eco.tcl,$(BUILD_DIR)/timing_eco.odb)

incremental_eco: eco_repair
	$(call stage,incremental_eco,eco_repair,flow/$(DESIGN)/incremental_eco.tcl flow/lib/incremental_route.tcl flow/$(DESIGN)/fillers.tcl flow/lib/parasitics.tcl $(SETUP) $(FLOW_LIB) $(SDC),ECO_ROUTE_THREADS=$(ROUTE_THREADS) $(DETAILED_ROUTE) flow/$(DESIGN)/incremental_eco.tcl,$(BUILD_DIR)/incremental_eco.odb)

# Closure ECO on the incremental ECO's routed database: Vt swaps and larger cells for setup and
# delay cells at the hold misses that remain on its extracted wires, routed in the same way
closure_eco: incremental_eco
	$(call stage,closure_eco,incremental_eco,flow/$(DESIGN)/closure_eco.tcl flow/lib/incremental_route.tcl flow/$(DESIGN)/fillers.tcl flow/lib/parasitics.tcl $(SETUP) $(FLOW_LIB) $(SDC),$(OPENROAD) flow/$(DESIGN)/closure_eco.tcl,$(BUILD_DIR)/closure_eco.odb)

# The final database comes from the slew ECO on the Vt ECO's database, which is the layout that is
# signed off. FINAL_FROM names another stage to take it from: vt_eco, fill, timing_eco,
# incremental_eco or closure_eco, none of which is part of CI.
FINAL_FROM ?= slew_eco
final: $(FINAL_FROM)
	$(call stage,final,$(FINAL_FROM),flow/$(DESIGN)/final.tcl flow/lib/layout_image.py flow/lib/parasitics.tcl $(SETUP) $(FLOW_LIB) $(SDC),FINAL_FROM=$(FINAL_FROM) $(OPENROAD) flow/$(DESIGN)/final.tcl,$(BUILD_DIR)/final.gds)

# Hand-off views of the revision in BUILD_DIR, from its final database as it stands: final.odb for
# the base, eco.odb in the functional ECO's folder (any folder whose name ends in _eco). Each corner's
# Liberty and SPEF, and each mode's SDC, are written in an OpenROAD session of their own.
VIEW_STAGE ?= $(if $(filter %_eco,$(notdir $(patsubst %/,%,$(BUILD_DIR)))),eco,final)
VIEW_DIR = $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_THREADS ?= 8
VIEW_RUN ?= the layout in $(BUILD_DIR)
views: $(BUILD_DIR)/$(VIEW_STAGE).odb
	@mkdir -p $(LOG_DIR)
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	cp $(BUILD_DIR)/$(VIEW_STAGE).gds $(VIEW_DIR)/$(DESIGN).gds
	sed 's/^set_driving_cell .*/# set_driving_cell left out of the timing model/' constraints/$(DESIGN).func.sdc > $(VIEW_DIR)/$(DESIGN).model.sdc
	@first=1; for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner corner, log in $(LOG_DIR)/views_$$corner.log"; start=$$(date +%s); \
	  VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$$corner VIEW_FIRST=$$first VIEW_THREADS=$(VIEW_THREADS) \
	    $(OPENROAD) flow/$(DESIGN)/views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	  echo "views: $$corner corner done in $$(( $$(date +%s) - start )) s"; first=0; \
	done
	@for mode in $(VIEW_MODES); do \
	  echo "views: $$mode mode, log in $(LOG_DIR)/views_$$mode.log"; start=$$(date +%s); \
	  VIEW_STAGE=$(VIEW_STAGE) VIEW_MODE=$$mode VIEW_THREADS=$(VIEW_THREADS) \
	    $(OPENROAD) flow/$(DESIGN)/views_sdc.tcl > $(LOG_DIR)/views_$$mode.log 2>&1 || { tail -20 $(LOG_DIR)/views_$$mode.log; exit 1; }; \
	  echo "views: $$mode mode done in $$(( $$(date +%s) - start )) s"; \
	done
	$(OPENROAD) -python scripts/pin_order.py --odb $(BUILD_DIR)/$(VIEW_STAGE).odb --csv $(VIEW_DIR)/$(DESIGN).pins.csv \
	  --rst $(VIEW_DIR)/$(DESIGN).pins.rst --run "$(VIEW_RUN)"
	@ls -l $(VIEW_DIR)

$(BUILD_DIR)/final.odb:
	$(MAKE) --no-print-directory final

$(BUILD_DIR)/eco.odb:
	@echo "views: $@ is missing; make eco-layout writes it from the base's final database"; exit 1

# Renew the pin order document of the integration notes from the views' CSV
pin-order-doc:
	$(CHECK_PYTHON) scripts/pin_order.py --csv $(VIEW_DIR)/$(DESIGN).pins.csv --rst doc/pin_order.rst --run "$(VIEW_RUN)"

# Read the views back: pins of the LEF, each Liberty and each SPEF against the netlist's ports,
# and the pin order against the LEF
views-check:
	$(CHECK_PYTHON) scripts/check_views.py --views $(VIEW_DIR)

# Show that the views check fails on each bad case, each of which spoils one view as it is read
views-check-selftest:
	$(call bad_case,$@,tests/cases/views_liberty_missing_pin.py,views_liberty_missing_pin,$(CHECK_PYTHON) scripts/check_views.py --views $(VIEW_DIR) --case tests/cases/views_liberty_missing_pin.py,FAIL views-check: elgon_gfpm_TT.lib as OpenSTA reads it lacks the port reg_ack)
	$(call bad_case,$@,tests/cases/views_liberty_bare_bit.py,views_liberty_bare_bit,$(CHECK_PYTHON) scripts/check_views.py --views $(VIEW_DIR) --case tests/cases/views_liberty_bare_bit.py,FAIL views-check: elgon_gfpm_TT.lib gives no pin group for framer_tx_valid[1])
	$(call bad_case,$@,tests/cases/views_pin_moved.py,views_pin_moved,$(CHECK_PYTHON) scripts/check_views.py --views $(VIEW_DIR) --case tests/cases/views_pin_moved.py,FAIL views-check: pin order puts client_tx_tlast on M4)
	$(call bad_case,$@,tests/cases/views_lef_direction.py,views_lef_direction,$(CHECK_PYTHON) scripts/check_views.py --views $(VIEW_DIR) --case tests/cases/views_lef_direction.py,FAIL views-check: LEF gives irq as input)
	@echo "PASS $@: every bad case failed"

# Hold the placed design and the flow's settings to the floorplan and scan targets.
# PLACED_STAGE names the database that this check and the early sign-off read (CI gives global_place).
PLACED_STAGE ?= place
export PLACED_STAGE
check-floorplan: $(PLACED_STAGE)
	$(OPENROAD) scripts/check_floorplan.tcl

# Show that a check fails on a bad case, with a FAIL line that says why. Each case is a target of
# its own (selftest-NAME), so that make -j runs the cases side by side.
# $(1) check script, $(2) case
define selftest
	@log=$(LOG_DIR)/selftest_$(basename $(notdir $(2))).log; \
	echo "selftest: $(2)"; \
	if CHECK_CASE=$(2) $(OPENROAD) $(1) > $$log 2>&1; then \
	  echo "selftest: $(2) passed, but it must fail"; exit 1; \
	fi; \
	if ! grep -q "^FAIL" $$log; then \
	  tail -5 $$log; echo "selftest: $(2) stopped without a FAIL line"; exit 1; \
	fi; \
	grep "^FAIL" $$log | sed "s|^|$(basename $(notdir $(2))): |"
endef
cases_of = $(patsubst tests/cases/%.tcl,selftest-%,$(wildcard tests/cases/$(1)_*.tcl))

check-floorplan-selftest: $(call cases_of,check_floorplan)
	@echo "check_floorplan selftest: every bad case failed"

selftest-check_floorplan_%: $(PLACED_STAGE)
	$(call selftest,scripts/check_floorplan.tcl,tests/cases/check_floorplan_$*.tcl)

# Utilization, SLVT share and the SRAM clock offset on the final layout
check-layout: final
	$(OPENROAD) scripts/check_layout.tcl

check-layout-selftest: $(call cases_of,check_layout)
	@echo "check_layout selftest: every bad case failed"

selftest-check_layout_%: final
	$(call selftest,scripts/check_layout.tcl,tests/cases/check_layout_$*.tcl)

# The timing ECO's wire copy, on a sample of the nets that the timing ECO's router laid
check-eco-wires: timing_eco
	$(OPENROAD) scripts/check_eco_wires.tcl

check-eco-wires-selftest: $(call cases_of,eco_wires)
	@echo "eco_wires selftest: every bad case failed"

selftest-eco_wires_%: timing_eco
	$(call selftest,scripts/check_eco_wires.tcl,tests/cases/eco_wires_$*.tcl)

# Static IR drop of a layout, estimated with the sign-off's power of each instance and the
# specification's 3 mW on each macro. IR_GRID=flow/$(DESIGN)/pdn_grid.tcl first replaces the
# layout's grid with the current one. Not a sign-off figure.
IR_DB ?= $(BUILD_DIR)/final.odb
IR_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
IR_OUT ?= $(BUILD_DIR)/ir_estimate
ir-estimate:
	IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_MACRO_ADD_MW=3.0 IR_OUT=$(IR_OUT) $(OPENROAD) -threads 1 scripts/ir_estimate.tcl

# Constraints and taps on the placed database
early: $(PLACED_STAGE)
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/$(PLACED_STAGE).odb

# Whole sign-off of the final layout in both modes, then the views and their check, then the
# project's own checks. Every part runs even when another fails, so that one run shows every miss.
# The parts run one after another: run 26's sign-off run beside the views and the checks ran the
# machine out of memory (its sign-off process alone held 18.8 GB). The project's checks run side
# by side, each with its own output folder, and the sign-off run does not read the views.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
# check-eco-wires reads the held-wire timing ECO, so it runs only when the final database comes from it.
PROJECT_CHECKS := check-layout check-layout-selftest check-metal-gaps check-metal-gaps-selftest scan-shift scan-shift-selftest x-check x-check-selftest \
  $(if $(filter timing_eco,$(FINAL_FROM)),check-eco-wires check-eco-wires-selftest)
PROJECT_CHECK_JOBS ?= 3
signoff: final
	@status=0; start=$$(date +%s); \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full || status=1; \
	echo "signoff: sign-off run done in $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	{ $(MAKE) --no-print-directory views && $(MAKE) --no-print-directory views-check views-check-selftest; } > $(LOG_DIR)/views.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views.log; echo "signoff: views failed"; status=1; }; \
	echo "signoff: views done in $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(PROJECT_CHECK_JOBS) $(PROJECT_CHECKS) > $(LOG_DIR)/project_checks.log 2>&1 \
	  || { grep -E "^(PASS|FAIL)|failed|passed, but" $(LOG_DIR)/project_checks.log; echo "signoff: a project check failed"; status=1; }; \
	echo "signoff: project checks done in $$(( $$(date +%s) - start )) s"; \
	grep -E "^(PASS|FAIL) |selftest: every|chains|x-check" $(LOG_DIR)/project_checks.log; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

include mk/ci.mk
include mk/checks.mk
include mk/eco.mk
