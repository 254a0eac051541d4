# rwc build: synthesis to placement for both levels, then the top's global route

SHELL := /bin/bash
.DELETE_ON_ERROR:
# No file is intermediate. A bare .SECONDARY makes every target secondary,
# and make then weighs a secondary file's prerequisites against the goal's
# date: asked for the top's GDS it remade the partition from synthesis with
# every input older than its output ("due to: unknown reasons").
.NOTINTERMEDIATE:

BUILD := build
HASH := $(BUILD)/.hash
OPENROAD := openroad -no_init -threads 4 -exit
YOSYS := yosys
PYTHON := python3
KLAYOUT := klayout

# The ECO rounds on the routed database (5_3 to 5_5) and the full route after
# them (5_6), by level. The partition's chain has routed through and signs
# off better than its first route (run 16, runs/channel_eco.rst), so it runs
# by default. The top's chain (run 18, runs/top_eco.rst) met hold but left
# setup at -139.5 ps against -62.0 without it, through hold cells that the
# rounds put on paths shared with mode full. The rounds now keep the half and
# shift rounds' hold cells off mode full's critical nets and give the
# partitions' pins a slew limit (run 19, runs/top_eco_guard.rst). That chain
# routed clean and gave the top's final database in runs 19 to 21. Built on
# the partition's views with wires, the top's first route and its setup
# swaps alone read setup -9.56 ps and hold -30.74 ps (run 24,
# runs/top_route_r24.rst): the misses that the post-route ECO is for, where
# the rounds cost a second full route (about 2 h 30 min on 10 threads). So
# the chain runs by default at the partition only. ECO=0 or ECO=1 sets both
# levels.
ECO_rwc_channel ?= $(if $(ECO),$(ECO),1)
ECO_rwc_top ?= $(if $(ECO),$(ECO),0)

# The post-route ECO after the setup swaps (5_8) and its incremental route
# (5_9), by level: the top's last hold and slew misses (flow/post_eco.tcl).
# The partition signs off without it (run 17).
POST_ECO_rwc_channel := 0
POST_ECO_rwc_top := 1

# Ports, with their values, that mode full holds and another mode times, for
# the post-route ECO's slew and capacitance repair with the hold lifted: the
# top's scan inputs, which mode shift times (run 24, runs/top_route_r24.rst)
POST_ECO_HELD_rwc_channel :=
POST_ECO_HELD_rwc_top := scan_in* 0

# Which cells the setup swaps of the routed database may move to a faster
# flavour (flow/setup_swap.tcl): the partition's hold cells, and any
# combinational cell of a failing path at the top
SWAP_CELLS_rwc_channel := hold
SWAP_CELLS_rwc_top := any

# Detailed routing repeats exactly only at a fixed thread count. The two
# levels are routed one after the other: the top alone takes 32 GB. The top
# routes on 10 threads, about a fifth faster than on 8 at 26 GB by the middle
# of its first pass (runs/top_sixth_route.rst).
ROUTE_THREADS_rwc_channel := 8
ROUTE_THREADS_rwc_top := 10
POST_ROUTE_THREADS_rwc_top := 10
# The partition's route after its ECO rounds runs when the machine has
# nothing else to do, on 14 threads
ECO_ROUTE_THREADS_rwc_channel := 14
ECO_ROUTE_THREADS_rwc_top := 10

# The top routes its clock nets globally before its signals: in one global
# route with them its trunk came 62 to 72 ps late at the partitions' pins
# (runs/top_sixth_route.rst). upper: the nets above the leaves; all: the
# whole clock network. CLOCK_PORTS: the ports whose networks go first.
CLOCK_FIRST_rwc_top := all
CLOCK_PORTS_rwc_top := fab_clk scan_clk
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(ram).lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

RTL := $(sort $(wildcard rtl/*/*.sv))
MODES := full half shift

.PHONY: all model synth floorplan place route abstract views clock-groups clock-compare ci-place check-floorplan check-floorplan-fails FORCE

all: place route

model:
	bash model/murphi/run.sh

# Content stamps. A checkout is laid anew each time, so a stage reruns only
# when the content of one of its inputs changed, never on a file's date.
$(HASH)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

hashes = $(addprefix $(HASH)/,$(addsuffix .md5,$(1)))

# Each level reads only its own RTL, so that a change in the top leaves the
# partition as built
RTL_rwc_channel := $(filter rtl/common/% rtl/channel/%,$(RTL))
RTL_rwc_top := $(RTL)

$(BUILD)/%/rtl.list: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_$*) | cmp -s - $@ || printf '%s\n' $(RTL_$*) > $@

# One stage: openroad on a script, its log kept beside the stage's output
# (level, script, log name, environment)
define openroad
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1): $(3)"
	@env LEVEL=$(1) FLOW_DIR=flow OUT_DIR=$(BUILD)/$(1) BLOCK_DIR=$(BUILD)/rwc_channel/views LOG_NAME=$(3) $(4) \
	    $(OPENROAD) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

OPEN := flow/open.tcl flow/platform.tcl

# Stages of one level (level, extra floorplan inputs)
define stages
$(1)_settings := $$(call hashes,$$(OPEN) flow/$(1)/settings.tcl)
$(1)_backend := $$(call hashes,flow/$(1)/backend.tcl)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/rtl.list $$(call hashes,$$(RTL_$(1)) flow/synth.tcl flow/platform.tcl flow/$(1)/settings.tcl)
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1): synth"
	@env LEVEL=$(1) FLOW_DIR=flow OUT_DIR=$(BUILD)/$(1) RTL_LIST=$(BUILD)/$(1)/rtl.list \
	    $(YOSYS) -c flow/synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	    || { grep -iE "error" $(BUILD)/$(1)/logs/1_synth.log | tail -20; exit 1; }
	@$(PYTHON) flow/cell_count.py $(BUILD)/$(1)/reports/synth_stat.txt | tee $(BUILD)/$(1)/reports/synth_cells.txt

$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(2) $$($(1)_settings) $$(call hashes,flow/floorplan.tcl flow/$(1)/floorplan.tcl)
	$$(call openroad,$(1),flow/floorplan.tcl,2_1_floorplan)

$(BUILD)/$(1)/2_2_scan.odb: $(BUILD)/$(1)/2_1_floorplan.odb $$($(1)_settings) $$(call hashes,flow/scan_swap.tcl flow/scan.tcl)
	$$(call openroad,$(1),flow/scan_swap.tcl,2_2_scan,INPUT_DB=$$<)

$(BUILD)/$(1)/2_3_pdn.odb: $(BUILD)/$(1)/2_2_scan.odb $$($(1)_settings) $$(call hashes,flow/pdn.tcl flow/$(1)/pdn.tcl)
	$$(call openroad,$(1),flow/pdn.tcl,2_3_pdn,INPUT_DB=$$<)

$(BUILD)/$(1)/3_1_gplace.odb: $(BUILD)/$(1)/2_3_pdn.odb $$($(1)_settings) $$(call hashes,flow/global_place.tcl constraints/$(1)_full.sdc)
	$$(call openroad,$(1),flow/global_place.tcl,3_1_gplace,INPUT_DB=$$< SDC=constraints/$(1)_full.sdc)

$(BUILD)/$(1)/3_2_stitch.odb: $(BUILD)/$(1)/3_1_gplace.odb $$($(1)_settings) $$(call hashes,flow/scan_stitch.tcl flow/scan.tcl)
	$$(call openroad,$(1),flow/scan_stitch.tcl,3_2_stitch,INPUT_DB=$$<)

$(BUILD)/$(1)/3_3_place.odb: $(BUILD)/$(1)/3_2_stitch.odb $$($(1)_settings) $$(call hashes,flow/detail_place.tcl constraints/$(1)_full.sdc)
	$$(call openroad,$(1),flow/detail_place.tcl,3_3_place,INPUT_DB=$$< SDC=constraints/$(1)_full.sdc)

$(BUILD)/$(1)/reports/place_%.wns.rpt: $(BUILD)/$(1)/3_3_place.odb $$($(1)_settings) $$(call hashes,flow/report_place.tcl constraints/$(1)_%.sdc)
	$$(call openroad,$(1),flow/report_place.tcl,report_place_$$*,INPUT_DB=$$< MODE=$$* SDC=constraints/$(1)_$$*.sdc)

$(BUILD)/$(1)/reports/checks_%.rpt: $(BUILD)/$(1)/3_3_place.odb $$($(1)_settings) $$(call hashes,flow/check_place.tcl constraints/$(1)_%.sdc)
	$$(call openroad,$(1),flow/check_place.tcl,check_place_$$*,INPUT_DB=$$< MODE=$$* SDC=constraints/$(1)_$$*.sdc)

# Clock trees and routing, repaired at the slow and fast corners together
$(BUILD)/$(1)/4_1_tree.odb: $(BUILD)/$(1)/3_3_place.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/cts.tcl $$(wildcard flow/$(1)/clock_trunk.tcl) constraints/$(1)_full.sdc)
	$$(call openroad,$(1),flow/cts.tcl,4_1_tree,INPUT_DB=$$< SDC=constraints/$(1)_full.sdc)

$(BUILD)/$(1)/4_2_repair.odb: $(BUILD)/$(1)/4_1_tree.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/cts_repair.tcl constraints/$(1)_full.sdc)
	$$(call openroad,$(1),flow/cts_repair.tcl,4_2_repair,INPUT_DB=$$< SDC=constraints/$(1)_full.sdc CORNERS="slow fast")

# Hold in the other modes, one session each, ahead of routing
$(BUILD)/$(1)/4_3_hold_half.odb: $(BUILD)/$(1)/4_2_repair.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/hold_repair.tcl flow/shift_gates.tcl constraints/$(1)_half.sdc)
	$$(call openroad,$(1),flow/hold_repair.tcl,4_3_hold_half,INPUT_DB=$$< MODE=half OUTPUT_DB=4_3_hold_half.odb CORNERS="slow fast")

$(BUILD)/$(1)/4_4_hold_shift.odb: $(BUILD)/$(1)/4_3_hold_half.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/hold_repair.tcl flow/shift_gates.tcl constraints/$(1)_shift.sdc)
	$$(call openroad,$(1),flow/hold_repair.tcl,4_4_hold_shift,INPUT_DB=$$< MODE=shift OUTPUT_DB=4_4_hold_shift.odb CORNERS="slow fast")

# A level with CLOCK_FIRST routes its clock nets globally ahead of the
# signals, in a stage of its own (flow/clock_first.tcl)
$(BUILD)/$(1)/5_0_clock_first.odb: $(BUILD)/$(1)/4_4_hold_shift.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/clock_first.tcl constraints/$(1)_full.sdc)
	$$(call openroad,$(1),flow/clock_first.tcl,5_0_clock_first,INPUT_DB=$$< SDC=constraints/$(1)_full.sdc CLOCK_FIRST=$(CLOCK_FIRST_$(1)) CLOCK_PORTS="$(CLOCK_PORTS_$(1))")

$(BUILD)/$(1)/5_1_groute.odb: $(BUILD)/$(1)/$(if $(CLOCK_FIRST_$(1)),5_0_clock_first,4_4_hold_shift).odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/groute.tcl constraints/$(1)_full.sdc)
	$$(call openroad,$(1),flow/groute.tcl,5_1_groute,INPUT_DB=$$< SDC=constraints/$(1)_full.sdc CORNERS="slow fast" $(if $(CLOCK_FIRST_$(1)),CLOCK_FIRST=$(CLOCK_FIRST_$(1))))

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_1_groute.odb $$($(1)_settings) $$(call hashes,flow/droute.tcl)
	$$(call openroad,$(1),flow/droute.tcl,5_2_route,INPUT_DB=$$< THREADS=$(ROUTE_THREADS_$(1)))

# ECO on the routed database, one mode a round with extracted parasitics: the
# repair stages time mode full only, so what routing leaves missed is mended
# here. Mode full goes first, since its round also takes out or shrinks hold
# cells that cost setup (weighed against every mode's hold slack); the half
# and shift rounds then repair their own hold misses. The rounds leave what
# they touched without wires, and the route stage after them takes every
# wire off and routes the level again on the kept guides (flow/droute.tcl).
$(BUILD)/$(1)/5_3_eco_full.odb: $(BUILD)/$(1)/5_2_route.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/eco.tcl flow/eco_cells.tcl flow/hold_cells.tcl flow/setup_slacks.tcl flow/mode_session.tcl flow/extract.tcl flow/extract_spef.tcl flow/shift_gates.tcl flow/hold_slacks.tcl $(foreach mode,$(MODES),constraints/$(1)_$(mode).sdc))
	$$(call openroad,$(1),flow/eco.tcl,5_3_eco_full,INPUT_DB=$$< MODE=full OUTPUT_DB=5_3_eco_full.odb CORNERS="slow fast")

$(BUILD)/$(1)/5_4_eco_half.odb: $(BUILD)/$(1)/5_3_eco_full.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/eco.tcl flow/eco_cells.tcl flow/hold_cells.tcl flow/setup_slacks.tcl flow/mode_session.tcl flow/extract.tcl flow/extract_spef.tcl flow/shift_gates.tcl constraints/$(1)_half.sdc)
	$$(call openroad,$(1),flow/eco.tcl,5_4_eco_half,INPUT_DB=$$< MODE=half OUTPUT_DB=5_4_eco_half.odb CORNERS="slow fast")

$(BUILD)/$(1)/5_5_eco_shift.odb: $(BUILD)/$(1)/5_4_eco_half.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/eco.tcl flow/eco_cells.tcl flow/hold_cells.tcl flow/setup_slacks.tcl flow/mode_session.tcl flow/extract.tcl flow/extract_spef.tcl flow/shift_gates.tcl constraints/$(1)_shift.sdc)
	$$(call openroad,$(1),flow/eco.tcl,5_5_eco_shift,INPUT_DB=$$< MODE=shift OUTPUT_DB=5_5_eco_shift.odb CORNERS="slow fast")

$(BUILD)/$(1)/5_6_eco_route.odb: $(BUILD)/$(1)/5_5_eco_shift.odb $$($(1)_settings) $$(call hashes,flow/droute.tcl)
	$$(call openroad,$(1),flow/droute.tcl,5_6_eco_route,INPUT_DB=$$< STRIP_WIRES=1 OUTPUT_DB=5_6_eco_route.odb THREADS=$(ECO_ROUTE_THREADS_$(1)))

# The last setup misses of the routed database, mended by threshold-voltage
# swaps in place, with no wire changed (flow/setup_swap.tcl): of hold cells
# in the partition, of any combinational cell at the top, whose worst routed
# paths of run 19 carried no hold cell (flow/cell_swap.tcl)
$(BUILD)/$(1)/5_7_setup_swap.odb: $(BUILD)/$(1)/$(if $(filter 1,$(ECO_$(1))),5_6_eco_route,5_2_route).odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/setup_swap.tcl flow/hold_cells.tcl flow/cell_swap.tcl flow/mode_session.tcl flow/extract.tcl flow/extract_spef.tcl flow/shift_gates.tcl flow/hold_slacks.tcl $(foreach mode,$(MODES),constraints/$(1)_$(mode).sdc))
	$$(call openroad,$(1),flow/setup_swap.tcl,5_7_setup_swap,INPUT_DB=$$< MODE=full OUTPUT_DB=5_7_setup_swap.odb CORNERS="slow fast" SWAP_CELLS=$(SWAP_CELLS_$(1)))

# Post-route ECO, where the level asks for it (POST_ECO): the last hold and
# slew misses, mended by cells beside their pins (flow/post_eco.tcl), and a
# route of the level again on the kept guides, as after the rounds: with the
# other wires kept, the router ripped up the whole die in its first pass all
# the same and stopped on a pin that the stage had not touched (DRT-1231,
# run 21). It runs on POST_ROUTE_THREADS: at the top the same 10 threads as
# its first route (35 GB at the peak in run 27), which leaves no room for a
# sign-off run beside it.
$(BUILD)/$(1)/5_8_post_eco.odb: $(BUILD)/$(1)/5_7_setup_swap.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/post_eco.tcl flow/eco_cells.tcl flow/mode_session.tcl flow/extract.tcl flow/extract_spef.tcl flow/shift_gates.tcl constraints/$(1)_full.sdc)
	$$(call openroad,$(1),flow/post_eco.tcl,5_8_post_eco,INPUT_DB=$$< MODE=full OUTPUT_DB=5_8_post_eco.odb CORNERS="slow fast" HELD_PORTS="$(POST_ECO_HELD_$(1))")

# The same ECO in mode shift, for the scan inputs that mode full holds: run
# 28's routed top missed hold by 35.3 ps at FF on one of them, a single
# buffer from scan_in[32] into a scan input of bank 0's response queue whose
# clock comes 84 ps after the inputs' reference register.
$(BUILD)/$(1)/5_8_post_eco_shift.odb: $(BUILD)/$(1)/5_8_post_eco.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/post_eco.tcl flow/eco_cells.tcl flow/mode_session.tcl flow/extract.tcl flow/extract_spef.tcl flow/shift_gates.tcl constraints/$(1)_shift.sdc)
	$$(call openroad,$(1),flow/post_eco.tcl,5_8_post_eco_shift,INPUT_DB=$$< MODE=shift OUTPUT_DB=5_8_post_eco_shift.odb CORNERS="slow fast")

$(BUILD)/$(1)/5_9_post_route.odb: $(BUILD)/$(1)/5_8_post_eco_shift.odb $$($(1)_settings) $$(call hashes,flow/droute.tcl)
	$$(call openroad,$(1),flow/droute.tcl,5_9_post_route,INPUT_DB=$$< STRIP_WIRES=1 OUTPUT_DB=5_9_post_route.odb THREADS=$(POST_ROUTE_THREADS_$(1)))

# The setup swaps again on the second route's wires, where the level asks for
# the post-route ECO: on run 28 the post-route ECO left the top at setup
# +10.68 ps in mode full with its new nets unwired, and the second route, which
# lays every wire again, brought it to -25.81 ps at SS on three of the put
# engine's registers (the flow's extracted session, runs/top_route_r28.rst)
$(BUILD)/$(1)/5_10_setup_swap.odb: $(BUILD)/$(1)/5_9_post_route.odb $$($(1)_settings) $$($(1)_backend) $$(call hashes,flow/setup_swap.tcl flow/hold_cells.tcl flow/cell_swap.tcl flow/mode_session.tcl flow/extract.tcl flow/extract_spef.tcl flow/shift_gates.tcl flow/hold_slacks.tcl $(foreach mode,$(MODES),constraints/$(1)_$(mode).sdc))
	$$(call openroad,$(1),flow/setup_swap.tcl,5_10_setup_swap,INPUT_DB=$$< MODE=full OUTPUT_DB=5_10_setup_swap.odb CORNERS="slow fast" SWAP_CELLS=$(SWAP_CELLS_$(1)))

$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/$(if $(filter 1,$(POST_ECO_$(1))),5_10_setup_swap,5_7_setup_swap).odb $$($(1)_settings) $$(call hashes,flow/finish.tcl flow/extract.tcl)
	$$(call openroad,$(1),flow/finish.tcl,6_finish,INPUT_DB=$$<)

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb $(3) $$(call hashes,flow/gds.py)
	@echo "== $(1): gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(1) -rd def_file=$(BUILD)/$(1)/final/$(1).def -rd gds_file=$$@ \
	    -rd lef_files="$$(KIT_LEFS) $(4)" -rd gds_files="$$(KIT_GDS) $(3)" \
	    > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_3_pdn.odb
place-$(1): $(BUILD)/$(1)/3_3_place.odb $(BUILD)/$(1)/reports/place_full.wns.rpt $(BUILD)/$(1)/reports/place_half.wns.rpt
$(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/final/$(1).odb ;

final-$(1): $(BUILD)/$(1)/final/$(1).gds
checks-$(1): $(foreach mode,$(MODES),$(BUILD)/$(1)/reports/checks_$(mode).rpt)
	@$(PYTHON) flow/place_checks.py $$^
.PHONY: synth-$(1) floorplan-$(1) place-$(1) final-$(1) checks-$(1)
endef

# The channel partition, and its abstract for the top
# The top is built on the routed partition's views; a trial top can take them
# from the placed one (CHANNEL_VIEW_DB=build/rwc_channel/3_3_place.odb)
CHANNEL_VIEW_DB ?= $(BUILD)/rwc_channel/final/rwc_channel.odb
CORNER_SS := slow
CORNER_FF := fast
CORNER_TT := typical
CHANNEL_VIEWS := $(BUILD)/rwc_channel/views/rwc_channel.lef \
                 $(foreach process,SS FF TT,$(BUILD)/rwc_channel/views/rwc_channel_$(process).lib)

$(eval $(call stages,rwc_channel,,,))
$(eval $(call stages,rwc_top,$(CHANNEL_VIEWS),$(BUILD)/rwc_channel/final/rwc_channel.gds,$(BUILD)/rwc_channel/views/rwc_channel.lef))

$(BUILD)/rwc_channel/views/rwc_channel.lef: $(CHANNEL_VIEW_DB) $(call hashes,$(OPEN) flow/abstract.tcl)
	$(call openroad,rwc_channel,flow/abstract.tcl,abstract_lef,INPUT_DB=$< VIEW=lef)

$(BUILD)/rwc_channel/views/rwc_channel_%.lib: $(CHANNEL_VIEW_DB) $(call hashes,$(OPEN) flow/abstract.tcl flow/extract.tcl flow/extract_spef.tcl constraints/rwc_channel_full.sdc)
	$(call openroad,rwc_channel,flow/abstract.tcl,abstract_$*,INPUT_DB=$< VIEW=lib CORNER=$(CORNER_$*))

# Hand-off views of each level beside its GDS (Integration, Views).
# The partition's LEF and Liberty are the abstract above. TOP_VIEW_DB points
# the top's views at another database, as CHANNEL_VIEW_DB does the partition's.
TOP_VIEW_DB ?= $(BUILD)/rwc_top/final/rwc_top.odb
VIEW_DB_rwc_channel := $(CHANNEL_VIEW_DB)
VIEW_DB_rwc_top := $(TOP_VIEW_DB)

# Netlist, SPEF and SDC of one level (level, the partition's views that the
# top's SDC is written on)
define views
$(BUILD)/$(1)/views/$(1).v: $(VIEW_DB_$(1)) $$(call hashes,$$(OPEN) flow/views.tcl flow/extract.tcl)
	$$(call openroad,$(1),flow/views.tcl,views_netlist,INPUT_DB=$$< VIEW=netlist)

$(BUILD)/$(1)/views/$(1).spef: $(VIEW_DB_$(1)) $$(call hashes,$$(OPEN) flow/extract.tcl flow/extract_spef.tcl)
	@mkdir -p $$(@D)
	$$(call openroad,$(1),flow/extract_spef.tcl,views_spef,INPUT_DB=$$< SPEF=$$@)

$(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).spef $(2) $$(call hashes,flow/views_sdc.tcl flow/platform.tcl flow/$(1)/settings.tcl constraints/$(1)_%.sdc)
	@echo "== $(1): sdc $$*"
	@env LEVEL=$(1) MODE=$$* OUT_DIR=$(BUILD)/$(1) BLOCK_DIR=$(BUILD)/rwc_channel/views \
	    sta -no_init -exit flow/views_sdc.tcl > $(BUILD)/$(1)/logs/views_sdc_$$*.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/views_sdc_$$*.log; exit 1; }

VIEWS_$(1) += $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).spef $(foreach mode,$(MODES),$(BUILD)/$(1)/views/$(1)_$(mode).sdc)

views-$(1): $(BUILD)/$(1)/final/$(1).gds $$(VIEWS_$(1))
.PHONY: views-$(1)
endef

# The top's LEF as the partition's, and its Liberty from the SPEF view, one
# corner a session
$(BUILD)/rwc_top/views/rwc_top.lef: $(TOP_VIEW_DB) $(CHANNEL_VIEWS) $(call hashes,$(OPEN) flow/abstract.tcl)
	$(call openroad,rwc_top,flow/abstract.tcl,abstract_lef,INPUT_DB=$< VIEW=lef)

$(BUILD)/rwc_top/views/rwc_top_%.lib: $(TOP_VIEW_DB) $(BUILD)/rwc_top/views/rwc_top.spef $(CHANNEL_VIEWS) $(call hashes,$(OPEN) flow/views.tcl flow/extract.tcl constraints/rwc_top_full.sdc)
	$(call openroad,rwc_top,flow/views.tcl,views_$*,INPUT_DB=$< VIEW=lib CORNER=$(CORNER_$*))

VIEWS_rwc_channel := $(CHANNEL_VIEWS)
VIEWS_rwc_top := $(BUILD)/rwc_top/views/rwc_top.lef $(foreach process,SS FF TT,$(BUILD)/rwc_top/views/rwc_top_$(process).lib)
$(eval $(call views,rwc_channel,))
$(eval $(call views,rwc_top,$(BUILD)/rwc_channel/views/rwc_channel.v $(BUILD)/rwc_channel/views/rwc_channel.spef))

views: views-rwc_channel views-rwc_top

# The top's global route, congestion and picture
$(BUILD)/rwc_top/4_groute.odb: $(BUILD)/rwc_top/3_3_place.odb $(rwc_top_settings) $(call hashes,flow/global_route.tcl)
	$(call openroad,rwc_top,flow/global_route.tcl,4_groute,INPUT_DB=$<)

$(BUILD)/rwc_top/reports/congestion.txt: $(BUILD)/rwc_top/4_groute.odb
	@sed -n '/GRT-0096/,/GRT-0018/p' $(BUILD)/rwc_top/logs/4_groute.log > $@
	@cat $@

$(BUILD)/rwc_top/reports/layout.png: $(BUILD)/rwc_top/4_groute.odb $(call hashes,flow/picture.py)
	@echo "== rwc_top: picture"
	@$(KLAYOUT) -zz -r flow/picture.py -rd def_file=$(BUILD)/rwc_top/4_groute.def -rd image_file=$@ \
	    > $(BUILD)/rwc_top/logs/picture.log 2>&1 || { tail -20 $(BUILD)/rwc_top/logs/picture.log; exit 1; }

# The top's placement after the global-route stage, cells and macros
# (runs/rwc_top_groute.png)
$(BUILD)/rwc_top/reports/groute_layout.png: $(BUILD)/rwc_top/5_1_groute.odb $(call hashes,flow/picture.py flow/write_def.tcl)
	$(call openroad,rwc_top,flow/write_def.tcl,groute_def,INPUT_DB=$< DEF_FILE=$(BUILD)/rwc_top/5_1_groute.def)
	@echo "== rwc_top: global-route picture"
	@$(KLAYOUT) -zz -r flow/picture.py -rd def_file=$(BUILD)/rwc_top/5_1_groute.def -rd image_file=$@ \
	    > $(BUILD)/rwc_top/logs/groute_picture.log 2>&1 || { tail -20 $(BUILD)/rwc_top/logs/groute_picture.log; exit 1; }

# The routed top's picture (runs/rwc_top_final.png): M4 to M7 and the outlines
$(BUILD)/rwc_top/reports/final_layout.png: $(BUILD)/rwc_top/final/rwc_top.odb $(call hashes,flow/picture.py)
	@echo "== rwc_top: final picture"
	@$(KLAYOUT) -zz -r flow/picture.py -rd def_file=$(BUILD)/rwc_top/final/rwc_top.def -rd image_file=$@ -rd wires_only=1 \
	    > $(BUILD)/rwc_top/logs/final_picture.log 2>&1 || { tail -20 $(BUILD)/rwc_top/logs/final_picture.log; exit 1; }

# The routed partition's late clock arrival at SS and FF, which
# partition_tree_offset in flow/rwc_top/backend.tcl is taken from
$(BUILD)/rwc_channel/reports/clock_arrival_%.txt: $(CHANNEL_VIEW_DB) $(CHANNEL_VIEWS) $(call hashes,$(OPEN) flow/partition_clock_arrival.tcl flow/extract.tcl constraints/rwc_channel_full.sdc)
	$(call openroad,rwc_channel,flow/partition_clock_arrival.tcl,clock_arrival_$*,INPUT_DB=$< CORNER=$*)
	@grep 'late arrival' $(BUILD)/rwc_channel/logs/clock_arrival_$*.log > $@

# The top's fab_clk arrivals by group after the tree, at SS and FF
$(BUILD)/rwc_top/reports/clock_groups_%.rpt: $(BUILD)/rwc_top/4_1_tree.odb $(rwc_top_settings) $(rwc_top_backend) $(call hashes,flow/clock_groups.tcl constraints/rwc_top_full.sdc)
	$(call openroad,rwc_top,flow/clock_groups.tcl,clock_groups_$*,INPUT_DB=$< SDC=constraints/rwc_top_full.sdc CORNER=$*)

clock-groups: $(BUILD)/rwc_top/reports/clock_groups_slow.rpt $(BUILD)/rwc_top/reports/clock_groups_fast.rpt

# The top's fab_clk walked cell by cell under the placement estimate and the
# global-route estimate, at SS: after a global route of every net in one
# (global_route) and of the clock nets above the leaves alone (clock_only),
# both on the database ahead of the global-route stages, and on the guides
# of the clock-first stage (clock_first); runs/top_sixth_route.rst
COMPARE_DB_global_route := 4_4_hold_shift
COMPARE_DB_clock_only := 4_4_hold_shift
COMPARE_DB_clock_first := 5_0_clock_first
.SECONDEXPANSION:
$(BUILD)/rwc_top/reports/clock_compare_%.txt: $(BUILD)/rwc_top/$$(COMPARE_DB_$$*).odb $(rwc_top_settings) $(rwc_top_backend) $(call hashes,flow/clock_compare.tcl flow/clock_compare.py constraints/rwc_top_full.sdc)
	$(call openroad,rwc_top,flow/clock_compare.tcl,clock_compare_$*,INPUT_DB=$< SDC=constraints/rwc_top_full.sdc CORNER=slow TAG=$*)
	@$(PYTHON) flow/clock_compare.py $(BUILD)/rwc_top/reports $* > $@.tmp && mv $@.tmp $@ && head -8 $@

clock-compare: $(foreach tag,global_route clock_only clock_first,$(BUILD)/rwc_top/reports/clock_compare_$(tag).txt)

synth: synth-rwc_channel synth-rwc_top
floorplan: floorplan-rwc_channel floorplan-rwc_top
abstract: $(CHANNEL_VIEWS)
place: place-rwc_channel place-rwc_top
route: $(BUILD)/rwc_top/4_groute.odb $(BUILD)/rwc_top/reports/congestion.txt $(BUILD)/rwc_top/reports/layout.png

# CI: the channel through placement, held to its constraints, placement and grid
ci-place: place-rwc_channel checks-rwc_channel

# Floorplan and scan targets of the placed design
check-floorplan-%: $(BUILD)/%/3_3_place.odb FORCE
	@openroad -python -no_splash -exit scripts/check_floorplan.py $* $< flow/$*/settings.tcl 2>&1 \
	    | grep -v -e ORD-0039 -e "swig/python" | tee $(BUILD)/$*/reports/check_floorplan.txt; exit $${PIPESTATUS[0]}

check-floorplan: check-floorplan-rwc_channel check-floorplan-rwc_top

# The check must fail on a settings file that breaks the targets, and for
# those reasons
check-floorplan-fails: $(BUILD)/rwc_channel/3_3_place.odb
	@! openroad -python -no_splash -exit scripts/check_floorplan.py rwc_channel $< \
	    tests/cases/rwc_channel_broken_settings.tcl > $(BUILD)/rwc_channel/reports/check_floorplan_broken.txt 2>&1
	@grep -q "FAIL settings: utilization 75%" $(BUILD)/rwc_channel/reports/check_floorplan_broken.txt
	@grep -q "FAIL settings: routing up to M7" $(BUILD)/rwc_channel/reports/check_floorplan_broken.txt
	@echo "check_floorplan fails on the broken settings, as it must"

# Targets of the rest of the project
-include mk/*.mk
