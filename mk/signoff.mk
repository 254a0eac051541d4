# Sign-off of both levels from a clean checkout: every stage to GDS, then the
# command on the partition and on the top, the hand-off views and the
# project's own checks

SIGNOFF_CORES := 8

.PHONY: signoff signoff-rwc_channel signoff-rwc_top

signoff: signoff-rwc_channel signoff-rwc_top views
	$(MAKE) own-checks CHECK_STAGE=final
	$(MAKE) rate-switch CHANNEL_NETLIST=$(BUILD)/rwc_channel/final/rwc_channel.v

signoff-rwc_channel: $(BUILD)/rwc_channel/final/rwc_channel.gds
	$(SIGNOFF) run signoff/rwc_channel.toml -j $(SIGNOFF_CORES) --out $(SO_OUT)/rwc_channel

# The top's check of levels reads the partition's own run
signoff-rwc_top: $(BUILD)/rwc_top/final/rwc_top.gds signoff-rwc_channel
	$(SIGNOFF) run signoff/rwc_top.toml -j $(SIGNOFF_CORES) --out $(SO_OUT)/rwc_top
