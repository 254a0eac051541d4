# Own checks: scan shift, flat timing and the level targets

.PHONY: own-checks own-checks-fails scan-shift scan-shift-rwc_channel scan-shift-rwc_top scan-shift-fails \
        flat-timing flat-timing-fails level-report level-report-fails check-floorplan-pending-fails drift-sweep

CHECKS_OUT ?= $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff

# Until the final databases exist the checks read the placed ones, without
# parasitics: make CHECK_STAGE=final once routing is in place
CHECK_STAGE ?= placed
ifeq ($(filter placed final,$(CHECK_STAGE)),)
$(error CHECK_STAGE must be placed or final)
endif

own-checks: scan-shift flat-timing level-report
own-checks-fails: scan-shift-fails flat-timing-fails level-report-fails

# Inputs of each level by stage
database_placed = $(BUILD)/$(1)/3_3_place.odb
database_final = $(BUILD)/$(1)/final/$(1).odb
scan_netlist_placed = $(CHECKS_OUT)/netlists/$(1).v
scan_netlist_final = $(BUILD)/$(1)/final/$(1).v
flat_netlist_placed = $(CHECKS_OUT)/netlists/$(1).v
flat_netlist_final = $(SIGNOFF_OUT)/$(1)/layout/final.v
database = $(call database_$(CHECK_STAGE),$(1))
scan_netlist = $(call scan_netlist_$(CHECK_STAGE),$(1))
flat_netlist = $(call flat_netlist_$(CHECK_STAGE),$(1))

# Netlists of the placed databases, with the chains stitched
define placed_netlist
$(CHECKS_OUT)/netlists/$(1).v: $(call database_placed,$(1))
	@mkdir -p $$(@D)
	@openroad -no_init -no_splash -exit <(printf 'read_db %s\nwrite_verilog %s\n' $$< $$@) > $$(@D)/$(1).log 2>&1 \
	    || { tail -20 $$(@D)/$(1).log; exit 1; }
endef
$(foreach level,rwc_channel rwc_top,$(eval $(call placed_netlist,$(level))))

# Scan shift through every chain in Icarus
SCAN_SHIFT := $(PYTHON) scripts/scan_shift/run.py

scan-shift: scan-shift-rwc_channel scan-shift-rwc_top

scan-shift-rwc_channel: $(call scan_netlist,rwc_channel)
	@mkdir -p $(CHECKS_OUT)/scan_shift
	@$(SCAN_SHIFT) rwc_channel --netlist $< --out $(CHECKS_OUT)/scan_shift/rwc_channel \
	    | tee $(CHECKS_OUT)/scan_shift/rwc_channel.txt; exit $${PIPESTATUS[0]}

scan-shift-rwc_top: $(call scan_netlist,rwc_top) $(call scan_netlist,rwc_channel)
	@mkdir -p $(CHECKS_OUT)/scan_shift
	@$(SCAN_SHIFT) rwc_top --netlist $< --channel-netlist $(word 2,$^) --out $(CHECKS_OUT)/scan_shift/rwc_top \
	    | tee $(CHECKS_OUT)/scan_shift/rwc_top.txt; exit $${PIPESTATUS[0]}

# The check must fail on a partition netlist with chain 3 cut at its 700th flop
scan-shift-fails: $(call scan_netlist,rwc_channel)
	@$(SCAN_SHIFT) rwc_channel --netlist $< --out $(CHECKS_OUT)/scan_shift/rwc_channel_cut --cut 3:700 \
	    --expect-fail 'chain 3 from scan_in[3]: cut after 700 flops' \
	    --expect-fail 'scan_out[3] never shows the pattern'

# Flat timing in OpenSTA, one session for each mode and corner
FLAT_JOBS ?= 3
FLAT_CORNERS := slow fast
FLAT_OUT := $(CHECKS_OUT)/flat_timing
flat_spef_placed =
# the sign-off command names its SPEF by process corner
SPEF_slow := SS
SPEF_fast := FF
flat_spef_final = TOP_SPEF=$(SIGNOFF_OUT)/rwc_top/parasitics/$(SPEF_$(1)).spef CHANNEL_SPEF=$(SIGNOFF_OUT)/rwc_channel/parasitics/$(SPEF_$(1)).spef
flat_timing = env MODE=$(1) CORNER=$(2) TOP_NETLIST=$(3) CHANNEL_NETLIST=$(4) $(call flat_spef_$(CHECK_STAGE),$(2)) \
    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).txt 2>&1

flat-timing: $(call flat_netlist,rwc_top) $(call flat_netlist,rwc_channel)
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.txt
	@pids=(); \
	$(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS), \
	    while [ $$(jobs -r | wc -l) -ge $(FLAT_JOBS) ]; do sleep 2; done; \
	    ( $(call flat_timing,$(mode),$(corner),$<,$(word 2,$^)) ) & pids+=($$!);)) \
	failed=0; for pid in $${pids[@]}; do wait $$pid || failed=$$((failed + 1)); done; \
	for report in $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt)); do \
	    grep -E '^(flat_timing|parasitics|FAIL|FLAT_TIMING|[a-z_0-9]+ (insertion|skew)_ps|(setup|hold)_wns_ps)' $$report \
	        || echo "FLAT_TIMING FAIL: no output in $$report"; \
	done; \
	echo "flat_timing: $$failed of $${#pids[@]} sessions failed (reports in $(FLAT_OUT))"; \
	[ $$failed -eq 0 ]

# The check must fail when a partition's rate mux drives no register, in
# mode shift when the clock gates are left as the constraints hold them, and
# when lnk_full[0] reaches u_channel0 through four hold cells: their delay
# lies ahead of the partition's pin, so lnk_full0 must come out at least
# 200 ps later than lnk_full1.
LATE_LINK = s/(rwc_channel\s+u_channel0\s*\([^;]*?\.lnk_full\()([^)]*)\)([^;]*;)/$$1 . "lnk_late_3)" . $$3 \
    . join("", map { "\n HB4xp67_ASAP7_75t_R lnk_late_$$_ (.A(" . ($$_ ? "lnk_late_" . ($$_ - 1) : $$2) . "), .Y(lnk_late_$$_));" } 0 .. 3)/se

flat-timing-fails: $(call flat_netlist,rwc_top) $(call flat_netlist,rwc_channel)
	@mkdir -p $(FLAT_OUT)
	@perl -0pe 's/(\\u_ratemux\/u_test_mux\/u_mux\s*\([^;]*?\.Y\()[^)]*\)/$$1)/s' $(word 2,$^) > $(FLAT_OUT)/rwc_channel_cut.v
	@! cmp -s $(word 2,$^) $(FLAT_OUT)/rwc_channel_cut.v || { echo "flat-timing-fails: the rate mux was not found"; exit 1; }
	@! $(call flat_timing,full,slow,$<,$(FLAT_OUT)/rwc_channel_cut.v)
	@mv $(FLAT_OUT)/full_slow.txt $(FLAT_OUT)/cut_full_slow.txt
	@grep -q "FAIL lnk_full0: no registers found" $(FLAT_OUT)/cut_full_slow.txt
	@grep "^FLAT_TIMING FAIL" $(FLAT_OUT)/cut_full_slow.txt
	@! env FLAT_GATES=as_read $(call flat_timing,shift,slow,$<,$(word 2,$^))
	@mv $(FLAT_OUT)/shift_slow.txt $(FLAT_OUT)/gates_shift_slow.txt
	@grep -q "FAIL shift: [0-9]* scan inputs without a hold check" $(FLAT_OUT)/gates_shift_slow.txt
	@grep "^FAIL shift" $(FLAT_OUT)/gates_shift_slow.txt
	@perl -0pe '$(LATE_LINK)' $< > $(FLAT_OUT)/rwc_top_late_link.v
	@! cmp -s $< $(FLAT_OUT)/rwc_top_late_link.v || { echo "flat-timing-fails: u_channel0's lnk_full pin was not found"; exit 1; }
	@! $(call flat_timing,full,slow,$(FLAT_OUT)/rwc_top_late_link.v,$(word 2,$^))
	@mv $(FLAT_OUT)/full_slow.txt $(FLAT_OUT)/late_full_slow.txt
	@grep -q "^lnk_full0 insertion_ps full slow: .* FAIL$$" $(FLAT_OUT)/late_full_slow.txt
	@grep "^lnk_full[01] insertion_ps" $(FLAT_OUT)/late_full_slow.txt
	@awk '/^lnk_full[01] insertion_ps/ { sub(",", "", $$6); late[$$1] = $$6 } \
	    END { exit !("lnk_full0" in late && "lnk_full1" in late && late["lnk_full0"] - late["lnk_full1"] >= 200) }' \
	    $(FLAT_OUT)/late_full_slow.txt
	@echo "flat_timing fails on a rate mux that drives nothing, on untimed scan inputs and on a late link pin, as it must"

# Utilization, plain channels, outline, SLVT share and the IR drop of both levels
LEVEL_REPORT = openroad -python -no_splash -exit scripts/level_report.py $(1) 2>&1 | grep -v -e ORD-0039 -e "swig/python"

level-report: $(call database,rwc_channel) $(call database,rwc_top)
	@mkdir -p $(CHECKS_OUT)
	@$(call LEVEL_REPORT,$< $(SIGNOFF_OUT)/rwc_channel/report.json $(word 2,$^) $(SIGNOFF_OUT)/rwc_top/report.json) \
	    | tee $(CHECKS_OUT)/level_report.txt; exit $${PIPESTATUS[0]}

# The check must fail on a report without the IR figure, and on drops that
# add up to more than 3%
level-report-fails: $(call database,rwc_channel) $(call database,rwc_top)
	@mkdir -p $(CHECKS_OUT)/level_report_cases
	@echo '{"name": "rwc_channel", "figures": {"ir_drop_pct": 0.6}}' > $(CHECKS_OUT)/level_report_cases/rwc_channel.json
	@echo '{"name": "rwc_top", "figures": {"power_mw": 160.0}}' > $(CHECKS_OUT)/level_report_cases/rwc_top_no_ir.json
	@echo '{"name": "rwc_top", "figures": {"ir_drop_pct": 2.5}}' > $(CHECKS_OUT)/level_report_cases/rwc_top.json
	@$(call LEVEL_REPORT,$< $(CHECKS_OUT)/level_report_cases/rwc_channel.json $(word 2,$^) \
	    $(CHECKS_OUT)/level_report_cases/rwc_top_no_ir.json) > $(CHECKS_OUT)/level_report_cases/no_ir.txt; \
	    [ $${PIPESTATUS[0]} -ne 0 ]
	@grep -q "FAIL rwc_top: no figure ir_drop_pct" $(CHECKS_OUT)/level_report_cases/no_ir.txt
	@$(call LEVEL_REPORT,$< $(CHECKS_OUT)/level_report_cases/rwc_channel.json $(word 2,$^) \
	    $(CHECKS_OUT)/level_report_cases/rwc_top.json) > $(CHECKS_OUT)/level_report_cases/over.txt; \
	    [ $${PIPESTATUS[0]} -ne 0 ]
	@grep -q "FAIL ir_drop_pct_levels 3.10" $(CHECKS_OUT)/level_report_cases/over.txt
	@echo "level_report fails on a missing IR figure and on 3.10% in all, as it must"

# The floorplan check must fail on a miss that signoff/pending leaves out or
# lists with another figure, and without signoff/pending. The cases take the
# placed partition's chain length, which is listed there as a miss.
FLOORPLAN_CASES := $(CHECKS_OUT)/floorplan_cases
CHECK_FLOORPLAN = env PENDING=$(1) openroad -python -no_splash -exit scripts/check_floorplan.py rwc_channel $(2) \
    flow/rwc_channel/settings.tcl > $(FLOORPLAN_CASES)/$(3).txt 2>&1

check-floorplan-pending-fails: $(BUILD)/rwc_channel/3_3_place.odb
	@mkdir -p $(FLOORPLAN_CASES)
	@grep -q '^scan_chain_length ' signoff/pending || { echo "check-floorplan-pending-fails: signoff/pending has no scan_chain_length"; exit 1; }
	@grep -v '^scan_chain_length ' signoff/pending > $(FLOORPLAN_CASES)/pending_unlisted
	@sed -E '/^scan_chain_length / s/[0-9],[0-9]{3}/9,999/g' signoff/pending > $(FLOORPLAN_CASES)/pending_other_figure
	@! $(call CHECK_FLOORPLAN,$(FLOORPLAN_CASES)/pending_unlisted,$<,unlisted)
	@grep '^FAIL scan chains of .* flops, at most 1,000$$' $(FLOORPLAN_CASES)/unlisted.txt
	@! $(call CHECK_FLOORPLAN,$(FLOORPLAN_CASES)/pending_other_figure,$<,other_figure)
	@grep '^FAIL scan chains of .* lists scan_chain_length without ' $(FLOORPLAN_CASES)/other_figure.txt
	@! $(call CHECK_FLOORPLAN,$(FLOORPLAN_CASES)/no_such_file,$<,no_pending)
	@grep '^FAIL no $(FLOORPLAN_CASES)/no_such_file$$' $(FLOORPLAN_CASES)/no_pending.txt
	@echo "check_floorplan fails on a chain miss left out of signoff/pending or listed with another figure, and without the file, as it must"

# The testbench's drift run from 200 starting phases of each set, on the
# bench that the top's sign-off run built (or BENCH=path/to/binary)
BENCH ?= $(SIGNOFF_OUT)/rwc_top/bench/obj/bench

drift-sweep:
	tests/drift_sweep/run $(BENCH) --out $(CHECKS_OUT)/drift_sweep
