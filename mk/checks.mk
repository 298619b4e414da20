# Scan shift and reset simulations of the netlists

CHECK_PYTHON := /usr/bin/python3
SELFTEST_DIR = $(BUILD_DIR)/selftest
NETLIST ?= $(BUILD_DIR)/final.v
X_NETLIST ?= $(BUILD_DIR)/synth.v

.PHONY: scan-shift scan-shift-selftest x-check x-check-selftest check-metal-gaps check-metal-gaps-selftest

# Run a bad case, indenting its output, and require the FAIL line that names its fault
# $(1) target, $(2) case, $(3) log name, $(4) command, $(5) text the FAIL line must hold
define bad_case
	@mkdir -p $(SELFTEST_DIR)
	@echo "$(1): $(2)"; \
	log=$(SELFTEST_DIR)/$(3).log; \
	$(4) 2>&1 | tee $$log | sed 's/^/    /'; \
	if grep -q "^PASS " $$log; then \
	  echo "FAIL $(1): $(2) passed, but it must fail, log in $$log"; exit 1; \
	fi; \
	if ! grep -q -F "$(5)" $$log; then \
	  echo "FAIL $(1): $(2) stopped without the line '$(5)', log in $$log"; exit 1; \
	fi; \
	echo "$(1): $(2) failed as it must"
endef

# Shift a pattern through every chain of the stitched netlist
scan-shift: $(NETLIST)
	$(CHECK_PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --out $(BUILD_DIR)/scan_shift

# Spoil copies of the netlist and show that the shift check fails on each
scan-shift-selftest: $(NETLIST)
	$(call bad_case,$@,tests/cases/scan_shift_cut_link.py,scan_shift_cut_link,$(CHECK_PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --out $(SELFTEST_DIR)/scan_shift_cut_link --case tests/cases/scan_shift_cut_link.py,FAIL chain 3: 10 flops)
	$(call bad_case,$@,tests/cases/scan_shift_swapped_links.py,scan_shift_swapped_links,$(CHECK_PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --out $(SELFTEST_DIR)/scan_shift_swapped_links --case tests/cases/scan_shift_swapped_links.py,ends at scan_out[5])
	$(call bad_case,$@,tests/cases/scan_shift_flop_enable_low.py,scan_shift_flop_enable_low,$(CHECK_PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --out $(SELFTEST_DIR)/scan_shift_flop_enable_low --case tests/cases/scan_shift_flop_enable_low.py,FAIL chain 7: scan_out is)
	$(call bad_case,$@,tests/cases/scan_shift_gate_enable_low.py,scan_shift_gate_enable_low,$(CHECK_PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --out $(SELFTEST_DIR)/scan_shift_gate_enable_low --case tests/cases/scan_shift_gate_enable_low.py,FAIL chain 9: scan_out is)
	@echo "PASS $@: every bad case failed"

# Reset from unknown state in Icarus. The RTL's packed arrays indexed in loops do not
# elaborate in Icarus 13, so the synthesized netlist runs in their place.
$(BUILD_DIR)/synth.v: synth

x-check: $(X_NETLIST)
	$(CHECK_PYTHON) scripts/x_check.py --netlist $(X_NETLIST) --out $(BUILD_DIR)/x_check

# Show that the reset check fails on a top with an unreset output and on a skipped reset.
# The skipped reset runs in x-check's own folder, which holds the netlist's compiled bench.
x-check-selftest: x-check
	$(call bad_case,$@,tests/cases/x_check_unreset_top.sv,x_check_unreset_top,$(CHECK_PYTHON) scripts/x_check.py --netlist tests/cases/x_check_unreset_top.sv --out $(SELFTEST_DIR)/x_check_unreset_top,FAIL reset_x_tb: client_rx_tuser)
	$(call bad_case,$@,+reset_ns=0 on $(X_NETLIST),x_check_no_reset,$(CHECK_PYTHON) scripts/x_check.py --netlist $(X_NETLIST) --out $(BUILD_DIR)/x_check +reset_ns=0,FAIL reset_x_tb: client_tx_tready)
	@echo "PASS $@: every bad case failed"

# Line-end gaps on M4 to M7 over the whole die (the kit's rules M4.S.2 to M7.S.3); GAPS_GDS names
# another layout, such as the functional ECO revision's
GAPS_GDS ?= $(BUILD_DIR)/final.gds
check-metal-gaps: $(GAPS_GDS)
	$(CHECK_PYTHON) scripts/check_metal_gaps.py $(GAPS_GDS)

# Show that the gap check fails on each bad case and passes a clean one; needs no layout
check-metal-gaps-selftest:
	$(call bad_case,$@,tests/cases/check_metal_gaps_end_to_end.txt,check_metal_gaps_end_to_end,$(CHECK_PYTHON) scripts/check_metal_gaps.py --case tests/cases/check_metal_gaps_end_to_end.txt,FAIL check-metal-gaps: M4: 1 line-end gaps under 40 nm)
	$(call bad_case,$@,tests/cases/check_metal_gaps_short_edge.txt,check_metal_gaps_short_edge,$(CHECK_PYTHON) scripts/check_metal_gaps.py --case tests/cases/check_metal_gaps_short_edge.txt,FAIL check-metal-gaps: M5: 2 line-end gaps under 40 nm)
	$(call bad_case,$@,tests/cases/check_metal_gaps_next_track.txt,check_metal_gaps_next_track,$(CHECK_PYTHON) scripts/check_metal_gaps.py --case tests/cases/check_metal_gaps_next_track.txt,FAIL check-metal-gaps: M6: 1 line-end gaps under 40 nm)
	@$(CHECK_PYTHON) scripts/check_metal_gaps.py --case tests/cases/metal_gaps_clean.txt > $(SELFTEST_DIR)/metal_gaps_clean.log 2>&1; \
	status=$$?; sed 's/^/    /' $(SELFTEST_DIR)/metal_gaps_clean.log; \
	if [ $$status -ne 0 ]; then echo "FAIL $@: tests/cases/metal_gaps_clean.txt failed, but it must pass"; exit 1; fi
	@echo "PASS $@: every bad case failed and the clean case passed"
