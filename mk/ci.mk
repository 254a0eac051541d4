# CI and the project's own simulation checks

SIGNOFF := signoff
SO_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-function-rwc_channel ci-function-rwc_top ci-early xcheck xcheck-channel xcheck-top xcheck-fails rate-switch rate-switch-rtl rate-switch-fails

# The test command that the README gives
ci: ci-function ci-place ci-early check-floorplan-rwc_channel check-floorplan-fails check-floorplan-pending-fails xcheck xcheck-fails rate-switch-rtl rate-switch-fails

# Testbench, mutants, coverage, design rules and the lock at both levels
ci-function: ci-function-rwc_channel ci-function-rwc_top

ci-function-rwc_channel ci-function-rwc_top:
	$(SIGNOFF) run signoff/$(@:ci-function-%=%).toml --only lock,design,bench,mutants,coverage --out $(SO_OUT)/ci_$(@:ci-function-%=%)

# Constraints and taps before routing: the placed partition, the top's netlist
ci-early: $(BUILD)/rwc_channel/3_3_place.odb $(BUILD)/rwc_top/1_synth.v
	$(SIGNOFF) run signoff/rwc_channel.toml --early $(BUILD)/rwc_channel/3_3_place.odb --out $(SO_OUT)/early_rwc_channel
	$(SIGNOFF) run signoff/rwc_top.toml --early $(BUILD)/rwc_top/1_synth.v --out $(SO_OUT)/early_rwc_top

# Four-state reset check and rate-switch simulation, both in Icarus
XCHECK := tests/xcheck/run.sh --out $(BUILD)/xcheck
RATE_SWITCH := tests/rate_switch/run.sh --out $(BUILD)/rate_switch
# The synthesized netlist by default; make rate-switch CHANNEL_NETLIST=... for
# the routed one, as the sign-off target does
CHANNEL_NETLIST ?= $(BUILD)/rwc_channel/1_synth.v

xcheck: xcheck-channel xcheck-top

xcheck-channel:
	$(XCHECK) channel

xcheck-top:
	$(XCHECK) top

# The check must fail on an output left open
xcheck-fails:
	$(XCHECK) --define XCHECK_UNDRIVEN --expect-fail tx_vc channel
	$(XCHECK) --define XCHECK_UNDRIVEN --expect-fail ch0_tx_vc top

rate-switch: $(CHANNEL_NETLIST)
	$(RATE_SWITCH) --netlist $(CHANNEL_NETLIST)

rate-switch-rtl:
	$(RATE_SWITCH) --rtl

# The check must fail without the pause and with an ungated source
rate-switch-fails:
	$(RATE_SWITCH) --rtl --define RATE_SWITCH_NO_PAUSE --expect-fail 'while the link clock stops'
	$(RATE_SWITCH) --rtl --define RATE_SWITCH_HALF_UNGATED --expect-fail 'phases shorter than 500 ps'
