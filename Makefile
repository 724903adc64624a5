# Kandy-SSE build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS := 8
DESIGN_BUILD := $(BUILD)/kandy_sse
LOGS := $(DESIGN_BUILD)/logs
ORFS_WORK := $(abspath $(BUILD)/orfs)

export BUILD_DIR := $(DESIGN_BUILD)
export PYTHON_EXE ?= python3

# Build settings of release 1.0 and of the ECO on it. Version 1.2's build passes its own
# on make's command line (see Version 1.2 below).
#
# Hold margin (ps). At the endpoints that repair left within 5 ps of its margin, the
# extracted slack at FF came out at most 7 ps below the stage's estimate (run r07). 6 ps
# more are kept for the chip's flat timing, which reads a block's hold a few ps worse
# than the block alone, and 2 ps for port paths, whose reference arrival sign-off
# measures itself.
HOLD_MARGIN := 15
BUILD_SETTINGS :=
ROUTE_START := 4_cts
VERSION :=
export HOLD_MARGIN BUILD_SETTINGS ROUTE_START

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/kandy_sse_func.sdc

# The platform sets DONT_USE_CELLS itself, so the full list goes on make's command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD := openroad -no_init -threads $(THREADS) -exit
TIMED = /usr/bin/time -f '$(@F): %e s' -a -o $(LOGS)/stage_times.txt

.PHONY: synth floorplan pdn scan place stitch cts route gds views check-views check-m7 ci-flow check-floorplan early signoff pictures coupling clock-map hold-drift breakdown eco-rehearsal release clean-flow

synth: $(DESIGN_BUILD)/1_synth.v
floorplan: $(DESIGN_BUILD)/2_floorplan.odb
pdn: $(DESIGN_BUILD)/2_pdn.odb
scan: $(DESIGN_BUILD)/2_scan.odb
place: $(DESIGN_BUILD)/3_place.odb
stitch: $(DESIGN_BUILD)/4_1_stitch.odb
cts: $(DESIGN_BUILD)/4_cts.odb
route: $(DESIGN_BUILD)/6_final.odb
gds: $(DESIGN_BUILD)/6_final.gds

# Each stage depends on a stamp that holds the checksums of its inputs. A stamp is
# rewritten only when that content changes, so a kept build survives a checkout whose
# files carry new dates, and a changed script reruns its stage and the ones after it.
STAMPS := $(DESIGN_BUILD)/stamps
STAGE_SCRIPTS := flow/setup.tcl $(FUNC_SDC) $(BUILD_SETTINGS)
SYNTH_INPUTS := $(RTL) design.json flow/config.mk $(FUNC_SDC)
SYNTH_SETTINGS := $(DONT_USE)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(STAGE_SCRIPTS)
PDN_INPUTS := flow/pdn.tcl $(STAGE_SCRIPTS)
SCAN_INPUTS := flow/scan.tcl $(STAGE_SCRIPTS)
PLACE_INPUTS := flow/place.tcl flow/picture.py $(STAGE_SCRIPTS)
STITCH_INPUTS := flow/stitch.tcl $(STAGE_SCRIPTS)
CTS_INPUTS := flow/cts.tcl flow/timing_report.tcl flow/clock_report.tcl flow/clock_sinks.tcl $(STAGE_SCRIPTS)
SPARES_INPUTS := flow/spares.tcl $(STAGE_SCRIPTS)
ROUTE_INPUTS := flow/route.tcl flow/timing_report.tcl flow/clock_report.tcl flow/clock_sinks.tcl $(STAGE_SCRIPTS)
GDS_INPUTS := flow/gds.py
VIEWS_INPUTS := flow/abstract.tcl flow/views.tcl $(STAGE_SCRIPTS)
HANDOFF_INPUTS := flow/handoff_sdc.tcl constraints/kandy_sse_func.sdc constraints/kandy_sse_shift.sdc
ECO_REHEARSAL_INPUTS := flow/eco_rehearsal.tcl flow/eco_route.tcl flow/eco_route_scratch.tcl flow/timing_report.tcl $(STAGE_SCRIPTS)

.PHONY: FORCE
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS); echo '$($(shell echo $* | tr a-z A-Z)_SETTINGS)'; \
	  echo 'hold margin $(HOLD_MARGIN), route start $(ROUTE_START), threads $(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis through ORFS. Version 1.2 has a rule of its own, below.
ifneq ($(VERSION),1_2)
$(DESIGN_BUILD)/1_synth.v: $(STAMPS)/synth.sha
	mkdir -p $(LOGS)
	$(TIMED) $(ORFS) clean_synth synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_WORK)/results/asap7/kandy_sse/base/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/kandy_sse/base/synth_stat.txt $(DESIGN_BUILD)/1_synth_stat.txt
endif

# Own stages in OpenROAD
$(DESIGN_BUILD)/2_floorplan.odb: $(DESIGN_BUILD)/1_synth.v $(STAMPS)/floorplan.sha
	$(TIMED) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(DESIGN_BUILD)/2_pdn.odb: $(DESIGN_BUILD)/2_floorplan.odb $(STAMPS)/pdn.sha
	$(TIMED) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

$(DESIGN_BUILD)/2_scan.odb: $(DESIGN_BUILD)/2_pdn.odb $(STAMPS)/scan.sha
	$(TIMED) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log

$(DESIGN_BUILD)/3_place.odb: $(DESIGN_BUILD)/2_scan.odb $(STAMPS)/place.sha
	$(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

$(DESIGN_BUILD)/4_1_stitch.odb: $(DESIGN_BUILD)/3_place.odb $(STAMPS)/stitch.sha
	$(TIMED) $(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/4_1_stitch.log

$(DESIGN_BUILD)/4_cts.odb: $(DESIGN_BUILD)/4_1_stitch.odb $(STAMPS)/cts.sha
	$(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(DESIGN_BUILD)/4_2_spares.odb: $(DESIGN_BUILD)/4_cts.odb $(STAMPS)/spares.sha
	$(TIMED) $(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/4_2_spares.log

# A routed database made elsewhere, such as an ECO's, is taken as it stands (ROUTED=1).
ifeq ($(ROUTED),1)
$(DESIGN_BUILD)/6_final.odb $(DESIGN_BUILD)/6_final.def $(DESIGN_BUILD)/6_final.gds: ;
else
$(DESIGN_BUILD)/6_final.odb: $(DESIGN_BUILD)/$(ROUTE_START).odb $(STAMPS)/route.sha
	$(TIMED) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

$(DESIGN_BUILD)/6_final.def: $(DESIGN_BUILD)/6_final.odb ;

$(DESIGN_BUILD)/6_final.gds: $(DESIGN_BUILD)/6_final.def $(STAMPS)/gds.sha
	$(TIMED) $(PYTHON_EXE) flow/gds.py $< $@ 2>&1 | tee $(LOGS)/6_gds.log
endif

# Hand-off views: GDS, abstract, netlist, Liberty and SPEF for each corner, SDC for each
# mode and corner, the clock arrivals behind the SDC, and the manifest, which is written
# last on every run
VIEWS := $(DESIGN_BUILD)/views
VIEW_FILES := kandy_sse.gds kandy_sse.lef kandy_sse.v kandy_sse_slow.lib kandy_sse_fast.lib \
  kandy_sse_slow.spef kandy_sse_fast.spef kandy_sse_func_slow.sdc kandy_sse_func_fast.sdc \
  kandy_sse_shift_slow.sdc kandy_sse_shift_fast.sdc kandy_sse_clock_arrival.txt

# From version 1.2 on, the scan chain table is a view too, since the chip regenerates its
# scan patterns for a new layout.
ifeq ($(VERSION),1_2)
VIEW_FILES += kandy_sse_scan_chains.tsv
$(VIEWS)/kandy_sse_scan_chains.tsv: $(DESIGN_BUILD)/6_final.odb
	mkdir -p $(VIEWS)
	cp $(DESIGN_BUILD)/4_scan_chains.tsv $@
endif

# Files that no rule makes, such as views of earlier builds, are removed so that the
# folder holds the hand-off alone.
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	find $(VIEWS) -maxdepth 1 -type f $(VIEW_FILES:%=! -name %) ! -name MANIFEST.sha256 -print -delete
	$(PYTHON_EXE) flow/manifest.py $(VIEWS) $(DESIGN_BUILD)/6_final.odb $(VIEW_FILES) | tee $(LOGS)/6_manifest.log

$(VIEWS)/kandy_sse.gds: $(DESIGN_BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/kandy_sse.lef: $(DESIGN_BUILD)/6_final.odb $(STAMPS)/views.sha
	$(TIMED) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LOGS)/6_abstract.log

$(VIEWS)/kandy_sse.v: $(VIEWS)/kandy_sse.lef ;

# Each corner's Liberty and SPEF are written in a session of their own.
$(VIEWS)/kandy_sse_%.lib: $(DESIGN_BUILD)/6_final.odb $(STAMPS)/views.sha
	VIEW_CORNER=$* $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/6_views_$*.log

$(VIEWS)/kandy_sse_%.spef: $(VIEWS)/kandy_sse_%.lib ;

# Both modes' SDC at one corner, with the port delays' reference pins resolved
HANDOFF := $(DESIGN_BUILD)/handoff
$(VIEWS)/kandy_sse_func_%.sdc $(VIEWS)/kandy_sse_shift_%.sdc: $(DESIGN_BUILD)/6_final.odb $(VIEWS)/kandy_sse_%.spef \
  $(STAMPS)/handoff.sha
	VIEW_CORNER=$* $(TIMED) $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/6_sdc_$*.log

$(VIEWS)/kandy_sse_clock_arrival.txt: $(VIEWS)/kandy_sse_func_slow.sdc $(VIEWS)/kandy_sse_func_fast.sdc
	{ echo '# Clock arrival that the port delays of both modes count from (ps), measured by flow/handoff_sdc.tcl'; \
	  echo '# Arrivals are midway between early and late, with the rising edge at 0, in functional mode.'; \
	  printf '%-7s %-5s %-44s %11s %12s\n' corner clock 'reference pin' 'pin arrival' 'mean arrival'; \
	  cat $(HANDOFF)/arrival_slow.txt $(HANDOFF)/arrival_fast.txt; } > $@

# Read-back of the views with the kit's files alone, as chip integration reads them
check-views: views
	THREADS=$(THREADS) $(TIMED) bash flow/check_views.sh 2>&1 | tee $(LOGS)/check_views.log

# The reserved M7 tracks stay empty in the routed database, the GDS and the abstract.
check-m7: $(DESIGN_BUILD)/6_final.gds $(VIEWS)/kandy_sse.lef
	openroad -python -no_init -exit flow/check_m7.py --odb $(DESIGN_BUILD)/6_final.odb \
	  --gds $(DESIGN_BUILD)/6_final.gds --lef $(VIEWS)/kandy_sse.lef 2>&1 | tee $(LOGS)/check_m7.log

# Checks on the floorplan and scan targets, by default on the placed database
CHECK_ODB ?= $(DESIGN_BUILD)/3_place.odb
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# CI: the flow through global placement, which stops on an unconstrained endpoint, an
# SDC name that matches nothing, an illegal macro or an unconnected supply
ci-flow: $(DESIGN_BUILD)/2_scan.odb
	PLACE_STOP=global $(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_global.log
	$(MAKE) check-floorplan CHECK_ODB=$(DESIGN_BUILD)/3_global.odb

# Sign-off's constraint and tap checks, by default on the placed database
EARLY_ODB ?= $(DESIGN_BUILD)/3_place.odb
SIGNOFF_CONFIG := signoff/kandy_sse.toml
early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_ODB)

# Sign-off: every stage to GDS and the views of release 1.0, the ECO and version 1.2,
# then the signoff command and the project's own scripts on each. Release 1.0 with the
# ECO and version 1.2 are built side by side, after the ECO's synthesis, which both
# read. Since the stage scripts are shared, the routed databases of releases 1.0, 1.1
# and 1.2 must equal their recorded checksums. Every sign-off runs even if another fails, and
# the summaries are written to reports/signoff_summary.txt in each build folder.
RELEASED := runs/released_databases.sha256
.PHONY: released-builds released-check
released-builds: route gds views eco eco-views

released-check:
	sed 's|  build/|  $(BUILD)/|' $(RELEASED) | sha256sum --strict -c

signoff:
	$(MAKE) eco-synth
	$(MAKE) -j2 released-builds v1_2-views
	status=0; \
	$(MAKE) released-check || status=1; \
	THREADS=$(THREADS) bash flow/signoff.sh > $(LOGS)/signoff.log 2>&1 & first=$$!; \
	THREADS=$(V12_THREADS) SIGNOFF_CONFIG=$(V12_CONFIG) SIGNOFF_BUILD=$(V12_BUILD) XPROP_SOURCE=$(V12_BUILD)/source \
	  HOLD_BUFFER_AIM=$(V12_HOLD_BUFFER_AIM) \
	  bash flow/signoff.sh 2>&1 | tee $(V12_BUILD)/logs/signoff.log || status=1; \
	wait $$first || status=1; \
	cat $(LOGS)/signoff.log; \
	THREADS=$(THREADS) SIGNOFF_CONFIG=signoff/kandy_sse_$(ECO).toml SIGNOFF_BUILD=$(ECO_BUILD) \
	  FLOORPLAN_ODB=$(DESIGN_BUILD)/2_floorplan.odb XPROP_SOURCE=$(ECO_SOURCE) bash flow/signoff.sh || status=1; \
	exit $$status

# Release: make signoff, then sign-off's release bars, which allow nothing open
release: signoff
	signoff run signoff/kandy_sse.toml --release -j $(THREADS) --out $(BUILD)/signoff/release 2>&1 | tee $(LOGS)/release.log
	signoff run signoff/kandy_sse_$(ECO).toml --release -j $(THREADS) --out $(BUILD)/signoff/release_$(ECO) 2>&1 \
	  | tee $(ECO_LOGS)/release.log
	signoff run $(V12_CONFIG) --release -j $(V12_THREADS) --out $(BUILD)/signoff/release_$(V12) 2>&1 \
	  | tee $(V12_BUILD)/logs/release.log

# Layout, placement and congestion pictures of the routed block. The GUI runs without a
# display, and the larger font keeps the legend readable when a picture is shown small.
pictures: $(DESIGN_BUILD)/6_final.odb
	PICTURE_ODB=$< PICTURE_GRT_ODB=$(DESIGN_BUILD)/5_1_grt.odb PICTURE_DIR=$(DESIGN_BUILD)/reports \
	  QT_QPA_PLATFORM=offscreen QT_FONT_DPI=168 $(OPENROAD) -gui flow/pictures.tcl 2>&1 | tee $(LOGS)/pictures.log

# Where the early and late clock sinks sit, by branch, on the routed block
clock-map: $(DESIGN_BUILD)/6_final.odb
	$(OPENROAD) flow/clock_map.tcl 2>&1 | tee $(LOGS)/clock_map.log

# Hold slack at FF endpoint by endpoint: the clock-tree and global-route estimates
# against the extracted result, for the endpoints that repair left near its margin
hold-drift: $(DESIGN_BUILD)/6_final.odb
	for stage in cts grt final; do HOLD_STAGE=$$stage $(OPENROAD) flow/hold_endpoints.tcl > $(LOGS)/hold_$$stage.log 2>&1; done
	python3 flow/hold_drift.py $(DESIGN_BUILD)/reports $(HOLD_MARGIN) | tee $(DESIGN_BUILD)/reports/hold_drift.txt

# Hold buffers by the endpoint they protect, repair buffers by cause, the workload's
# power by group and unit, register groups and cells, from a routed build and its
# sign-off run. For the ECO's build, set DESIGN_BUILD and ROUTED=1, BREAKDOWN_POWER to
# its sign-off power folder and BREAKDOWN_LOGS to both builds' log folders.
BREAKDOWN_POWER ?= $(BUILD)/signoff/kandy_sse/power
BREAKDOWN_LOGS ?= $(LOGS)
breakdown: $(DESIGN_BUILD)/6_final.odb
	mkdir -p $(LOGS)
	$(TIMED) openroad -no_init -threads 4 -exit flow/breakdown.tcl 2>&1 | tee $(LOGS)/breakdown.log
	BREAKDOWN_POWER=$(BREAKDOWN_POWER) BREAKDOWN_LOGS='$(BREAKDOWN_LOGS)' $(TIMED) $(PYTHON_EXE) flow/breakdown.py \
	  2>&1 | tee -a $(LOGS)/breakdown.log

# Timing with a chip wire on every reserved M7 track, which sign-off extracts empty
coupling: $(DESIGN_BUILD)/6_final.odb
	$(TIMED) $(OPENROAD) flow/coupling.tcl 2>&1 | tee $(LOGS)/coupling.log

# Version 1.1: the ALERT_BIN register as a functional ECO on release 1.0's routed block.
# Release 1.0's sources stay as they are. The patch set under eco/alert_bin applies to
# a copy of rtl/, model/ and tb/, which is synthesised on its own for equivalence and
# gives the names of the new registers.
ECO := alert_bin
ECO_BUILD := $(BUILD)/kandy_sse_$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_ORFS_WORK := $(abspath $(BUILD)/orfs_$(ECO))
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
# Version 1.2 reads this synthesis too, so its thread count stays the release's in any build.
ECO_THREADS := 8
ECO_TIMED = /usr/bin/time -f '$(@F): %e s' -a -o $(ECO_LOGS)/stage_times.txt
ECO_SOURCE_INPUTS := $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/cells/*.v)
ECO_SYNTH_INPUTS := eco/$(ECO)/rtl.patch $(RTL) eco/$(ECO)/design.json flow/config.mk $(FUNC_SDC)
ECO_SYNTH_SETTINGS := $(DONT_USE)

.PHONY: eco-source eco-synth

$(ECO_STAMPS)/%.sha: FORCE
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@{ sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS); echo '$($(shell echo $* | tr a-z A-Z)_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-source: $(ECO_SOURCE)/applied
$(ECO_SOURCE)/applied: $(ECO_STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch; done
	touch $@

# A make of the ECO's views (ROUTED=1, DESIGN_BUILD set to the ECO's folder) must not
# see the ECO's own stages, whose targets are then the same files.
ifneq ($(ROUTED),1)
eco-synth: $(ECO_BUILD)/1_synth.v
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/eco_synth.sha | $(ECO_SOURCE)/applied
	$(ECO_TIMED) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_ORFS_WORK) \
	  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/$(ECO)/design.json"))["files"]))'))" \
	  clean_synth synth 2>&1 | tee $(ECO_LOGS)/1_synth.log
	cp $(ECO_ORFS_WORK)/results/asap7/kandy_sse/base/1_2_yosys.v $@
	cp $(ECO_ORFS_WORK)/reports/asap7/kandy_sse/base/synth_stat.txt $(ECO_BUILD)/1_synth_stat.txt

# The patch logic, mapped to the kit's cells on its own
ECO_PATCH_INPUTS := eco/$(ECO)/patch.v flow/eco_patch.tcl
$(ECO_BUILD)/eco_patch.v: $(ECO_STAMPS)/eco_patch.sha
	PATCH_SOURCE=eco/$(ECO)/patch.v PATCH_TOP=kandy_eco_$(ECO) PATCH_NETLIST=$@ \
	  yosys -q -l $(ECO_LOGS)/eco_patch.log -c flow/eco_patch.tcl > /dev/null

ifeq ($(VERSION),)
# The ECO stage on release 1.0's routed database. That database is an input by content,
# so that a rerouted but equal 1.0 leaves the ECO as it is.
ECO_STAGE_INPUTS := flow/eco_$(ECO).tcl flow/eco_steps.tcl flow/eco_route.tcl flow/eco_route_scratch.tcl flow/timing_report.tcl \
  flow/clock_report.tcl flow/clock_sinks.tcl $(STAGE_SCRIPTS) $(DESIGN_BUILD)/6_final.odb \
  $(DESIGN_BUILD)/4_scan_chains.tsv $(DESIGN_BUILD)/6_final.spef
.PHONY: eco eco-views eco-check-views
eco: $(ECO_BUILD)/6_final.gds
$(ECO_STAMPS)/eco_stage.sha: | $(DESIGN_BUILD)/6_final.odb
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/eco_patch.v $(ECO_STAMPS)/eco_stage.sha
	BUILD_DIR=$(ECO_BUILD) ECO_START=$(DESIGN_BUILD)/6_final.odb $(ECO_TIMED) $(OPENROAD) flow/eco_$(ECO).tcl \
	  2>&1 | tee $(ECO_LOGS)/5_eco.log
	python3 flow/eco_compare.py $(ECO_BUILD)/reports | tee $(ECO_BUILD)/reports/eco_compare.txt

$(ECO_BUILD)/6_final.def: $(ECO_BUILD)/6_final.odb ;

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(STAMPS)/gds.sha
	$(ECO_TIMED) $(PYTHON_EXE) flow/gds.py $< $@ 2>&1 | tee $(ECO_LOGS)/6_gds.log
endif
endif

# Version 1.1's views, by the same rules from the ECO's build folder
eco-views: $(ECO_BUILD)/6_final.gds
	$(MAKE) views DESIGN_BUILD=$(ECO_BUILD) ROUTED=1

eco-check-views: eco-views
	$(MAKE) check-views DESIGN_BUILD=$(ECO_BUILD) ROUTED=1

# Reroute rehearsal on a copy of the routed block: a clock leaf and four signal nets lose
# their wiring and are routed again with the ECO's own steps. It fails on any routing
# violation, open net or wire on M7, and the rehearsal's database stays beside the release.
eco-rehearsal: $(DESIGN_BUILD)/reports/eco_rehearsal_result.txt

$(DESIGN_BUILD)/reports/eco_rehearsal_result.txt: $(DESIGN_BUILD)/6_final.odb $(STAMPS)/eco_rehearsal.sha
	$(TIMED) $(OPENROAD) flow/eco_rehearsal.tcl 2>&1 | tee $(LOGS)/eco_rehearsal.log

clean-flow:
	rm -rf $(DESIGN_BUILD) $(ORFS_WORK)

# Version 1.2: version 1.1's function built again, for less area and power, with spare
# cells. Its source is version 1.1's patched copy with the patches in v1_2/ on top, and
# its choices are the settings of its own build, passed on make's command line to the
# same stage scripts, so that `make v1_2-route` runs `make route` for it. Its thread count
# is its own, so that it runs beside release 1.0's build, and fixed, so that its runs
# repeat.
#
# Hold margin (ps). In version 1.2's first build (run r15, margin 15), the endpoints that
# repair left within 5 ps of the margin came out at most 5.7 ps below the global-route
# estimate once extracted (make v1_2-hold-drift), against 7 ps in release 1.0, since the
# kit's hold buffers load their nets less. So 6 ps are kept for that drift, and as in
# release 1.0, 6 ps for the chip's flat timing and 2 ps for port paths.
V12 := 1_2
V12_BUILD := $(BUILD)/kandy_sse_$(V12)
V12_CONFIG := signoff/kandy_sse_$(V12).toml
V12_THREADS := 7
V12_HOLD_BUFFER_AIM := 1700
V12_MAKE := $(MAKE) VERSION=$(V12) DESIGN_BUILD=$(V12_BUILD) ORFS_WORK=$(abspath $(BUILD)/orfs_$(V12)) \
  THREADS=$(V12_THREADS) HOLD_MARGIN=14 BUILD_SETTINGS=flow/settings_$(V12).tcl ROUTE_START=4_2_spares \
  SIGNOFF_CONFIG=$(V12_CONFIG)

v1_2-%:
	$(V12_MAKE) $*

ifeq ($(VERSION),1_2)
V12_SOURCE := $(DESIGN_BUILD)/source
V12_PATCHES := $(sort $(wildcard v1_2/*.patch))
SOURCE_INPUTS := $(ECO_PATCHES) $(V12_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/cells/*.v)
SYNTH_INPUTS := $(ECO_PATCHES) $(V12_PATCHES) $(RTL) v1_2/design.json flow/config.mk $(FUNC_SDC)

.PHONY: source
source: $(V12_SOURCE)/applied
$(V12_SOURCE)/applied: $(STAMPS)/source.sha
	rm -rf $(V12_SOURCE)
	mkdir -p $(V12_SOURCE)
	cp -r rtl model tb $(V12_SOURCE)/
	for patch in $(ECO_PATCHES) $(V12_PATCHES); do patch -p1 -s -d $(V12_SOURCE) < $$patch; done
	touch $@

$(DESIGN_BUILD)/1_synth.v: $(STAMPS)/synth.sha | $(V12_SOURCE)/applied
	mkdir -p $(LOGS)
	$(TIMED) $(ORFS) VERILOG_FILES="$(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("v1_2/design.json"))["files"]))'))" \
	  clean_synth synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_WORK)/results/asap7/kandy_sse/base/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/kandy_sse/base/synth_stat.txt $(DESIGN_BUILD)/1_synth_stat.txt
endif
