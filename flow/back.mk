BUILD_DIR ?= build
PNR_DIR ?= $(BUILD_DIR)/pnr
RELEASE_DIR ?= $(BUILD_DIR)/release
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
OPENROAD ?= openroad
KLAYOUT ?= klayout

# placement density and repair margins
PLACE_DENSITY ?= 0.62
SETUP_MARGIN ?= 20
HOLD_MARGIN ?= 10
# R07's global-route estimate read hold 9 ps better than extraction at FF (10.0 against 0.7), so
# routing repairs hold with 5 ps more
ROUTE_HOLD_MARGIN ?= 15
# The closure ECO works on the extracted parasitics that sign-off reads, but the reroute of the
# changed nets moves the slack it leaves. In R16 the ECO brought u_update/tag_hit[2]_reg to
# +3.1 ps of hold and the reroute left -1.6 ps, and with that repaired, the setup path into
# u_update/head_stale[6]_reg went from +2.6 to -0.6 ps. R14's sign-off read setup 0.2 ps and hold
# 2.6 ps below the flow's final report. The margins cover both.
ECO_SETUP_MARGIN ?= 6
ECO_HOLD_MARGIN ?= 10

export QT_QPA_PLATFORM := offscreen
export PNR_DIR RELEASE_DIR SDC_FUNC SDC_SHIFT PLACE_DENSITY SETUP_MARGIN HOLD_MARGIN ROUTE_HOLD_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN

BACK_LOGS := $(PNR_DIR)/logs
BACK_CONSTRAINTS := $(sort $(wildcard constraints/*))
# Expanded where it is used: from a clean checkout the release's Liberty files do not exist
# yet when make reads this file, and each stage's hash would leave them out.
BACK_SETTINGS = flow/settings.tcl flow/report.tcl $(BACK_CONSTRAINTS) $(sort $(wildcard $(RELEASE_DIR)/lib/*.lib))
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit -threads 4

# A stage is redone when the content of its inputs or settings changes. Each hash file is
# rewritten only when its content differs, so its date moves only then.
define input_hash
	@mkdir -p $(dir $@) $(BACK_LOGS)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# openroad session with its log; the log's tail is shown when it fails
define openroad_stage
	$(OPENROAD_RUN) $(1) > $(BACK_LOGS)/$(2).log 2>&1 || { tail -30 $(BACK_LOGS)/$(2).log; exit 1; }
endef

.PHONY: place cts route final gds views paths eco FORCE
FORCE:

place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/final.gds
views: $(PNR_DIR)/views/tennantite_vp.lef $(PNR_DIR)/views/tennantite_vp_func.sdc $(PNR_DIR)/views/tennantite_vp_pins.csv $(PNR_DIR)/views/tennantite_vp.gds
paths: $(PNR_DIR)/reports/6_final_paths.txt
eco: $(PNR_DIR)/5_eco.odb

$(PNR_DIR)/hash/place: $(PNR_DIR)/2_pdn.odb FORCE
	$(call input_hash,$(PNR_DIR)/2_pdn.odb $(BACK_SETTINGS) flow/scan.py flow/place_global.tcl flow/place.tcl,$(PLACE_DENSITY))

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/hash/place
	$(OPENROAD) -python flow/scan.py replace $(PNR_DIR)/2_pdn.odb $(PNR_DIR)/3_1_scan.odb > $(BACK_LOGS)/3_1_scan.log 2>&1 \
	  || { tail -5 $(BACK_LOGS)/3_1_scan.log; exit 1; }
	$(call openroad_stage,flow/place_global.tcl,3_2_global)
	$(OPENROAD) -python flow/scan.py stitch $(PNR_DIR)/3_2_global.odb $(PNR_DIR)/3_3_stitched.odb $(PNR_DIR)/reports/scan_chains.txt \
	  > $(BACK_LOGS)/3_3_stitch.log 2>&1 || { tail -5 $(BACK_LOGS)/3_3_stitch.log; exit 1; }
	$(call openroad_stage,flow/place.tcl,3_place)

$(PNR_DIR)/hash/cts: $(PNR_DIR)/3_place.odb FORCE
	$(call input_hash,$< $(BACK_SETTINGS) flow/cts.tcl,$(SETUP_MARGIN) $(HOLD_MARGIN))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/hash/cts
	$(call openroad_stage,flow/cts.tcl,4_cts)
	$(call mode_reports,4_cts)

$(PNR_DIR)/hash/route: $(PNR_DIR)/4_cts.odb FORCE
	$(call input_hash,$< $(BACK_SETTINGS) flow/route.tcl,$(SETUP_MARGIN) $(ROUTE_HOLD_MARGIN))

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/hash/route
	$(call openroad_stage,flow/route.tcl,5_route)
	$(call mode_reports,5_route)

# closure ECO on the routed database, on extracted parasitics; it passes the database through
# when there is nothing to repair
$(PNR_DIR)/hash/eco: $(PNR_DIR)/5_route.odb FORCE
	$(call input_hash,$< $(BACK_SETTINGS) flow/extract.tcl flow/eco.tcl,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/hash/eco
	STAGE=5_route $(OPENROAD_RUN) flow/extract.tcl > $(BACK_LOGS)/5_route_extract.log 2>&1 \
	  || { tail -30 $(BACK_LOGS)/5_route_extract.log; exit 1; }
	$(call openroad_stage,flow/eco.tcl,5_eco)
	$(call mode_reports,5_eco)

$(PNR_DIR)/hash/final: $(PNR_DIR)/5_eco.odb FORCE
	$(call input_hash,$< $(BACK_SETTINGS) flow/final.tcl,)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/hash/final
	$(call openroad_stage,flow/final.tcl,6_final)
	$(call mode_reports,6_final)

$(PNR_DIR)/hash/gds: $(PNR_DIR)/6_final.odb FORCE
	$(call input_hash,$< $(PNR_DIR)/final.def flow/stream.py,)

$(PNR_DIR)/final.gds: $(PNR_DIR)/hash/gds
	$(KLAYOUT) -zz -rd layout_def=$(PNR_DIR)/final.def -rd gds=$@ -rd release=$(RELEASE_DIR) -r flow/stream.py \
	  > $(BACK_LOGS)/6_gds.log 2>&1 || { tail -20 $(BACK_LOGS)/6_gds.log; exit 1; }

# timing of a stage in each mode, with the mode's own constraints
define mode_reports
	for mode in func shift; do \
	  STAGE=$(1) MODE=$$mode $(OPENROAD_RUN) flow/report.tcl > $(BACK_LOGS)/$(1)_$$mode.log 2>&1 \
	    || { tail -30 $(BACK_LOGS)/$(1)_$$mode.log; exit 1; }; \
	done
endef

# one session a corner, because with several loaded every view gets the slow clock-to-output
$(PNR_DIR)/hash/views: $(PNR_DIR)/6_final.odb FORCE
	$(call input_hash,$< $(BACK_SETTINGS) flow/views.tcl,)

$(PNR_DIR)/views/tennantite_vp.lef: $(PNR_DIR)/hash/views
	for corner in SS TT FF; do \
	  CORNER=$$corner $(OPENROAD_RUN) flow/views.tcl > $(BACK_LOGS)/6_views_$$corner.log 2>&1 \
	    || { tail -30 $(BACK_LOGS)/6_views_$$corner.log; exit 1; }; \
	done

# self-contained SDC per mode, resolved on the views' parasitics
$(PNR_DIR)/hash/views_sdc: $(PNR_DIR)/views/tennantite_vp.lef FORCE
	$(call input_hash,$(PNR_DIR)/6_final.odb $(BACK_SETTINGS) flow/handoff_sdc.tcl,)

$(PNR_DIR)/views/tennantite_vp_func.sdc: $(PNR_DIR)/hash/views_sdc
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD_RUN) flow/handoff_sdc.tcl > $(BACK_LOGS)/6_sdc_$$mode.log 2>&1 \
	    || { tail -30 $(BACK_LOGS)/6_sdc_$$mode.log; exit 1; }; \
	done

$(PNR_DIR)/views/tennantite_vp_pins.csv: $(PNR_DIR)/6_final.odb flow/pin_order.py
	$(OPENROAD) -exit -no_init -python flow/pin_order.py > $(BACK_LOGS)/6_pin_order.log 2>&1 \
	  || { tail -5 $(BACK_LOGS)/6_pin_order.log; exit 1; }

$(PNR_DIR)/views/tennantite_vp.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# worst setup and hold paths with their clock arrivals, from the views' parasitics, for the run record
$(PNR_DIR)/reports/6_final_paths.txt: $(PNR_DIR)/views/tennantite_vp.lef flow/paths.tcl
	for corner in SS FF; do for mode in func shift; do \
	  CORNER=$$corner MODE=$$mode $(OPENROAD_RUN) flow/paths.tcl > $(BACK_LOGS)/6_paths_$${corner}_$$mode.log 2>&1 \
	    || { tail -30 $(BACK_LOGS)/6_paths_$${corner}_$$mode.log; exit 1; }; \
	done; done
	grep -h -E "^(worst slack|hold buffers)" $(BACK_LOGS)/6_paths_*.log > $@
