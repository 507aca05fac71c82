# ============================================================================
# Makefile -- synthesis and physical flow
# ============================================================================

THREADS  ?= 8
YOSYS    ?= yosys
OPENROAD ?= openroad
PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SETTINGS  := flow/settings.tcl

PG       := sdd_port_group
PG_BUILD := build/$(PG)
PG_RTL   := $(shell cat rtl/files_pg.f)
PG_ENV   := DESIGN=$(PG) BUILD_DIR=$(PG_BUILD) THREADS=$(THREADS)
PG_SDC   := sdc/$(PG).func.sdc

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# Each stage's wall time is appended to one log for the run records.
TIMED = /usr/bin/time -a -o $(PG_BUILD)/times.log -f "$$(date +%F.%T) %e s  $(notdir $@)"

# The top's plan for the spine-edge pins, once it has written one
PG_PIN_PLAN := $(wildcard flow/strip/partition_pins.tcl)

KIT_LEF   := /opt/orfs/flow/platforms/asap7/lef
IMAGE_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
             $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef

.PHONY: all FORCE
.DELETE_ON_ERROR:

all: views-pg gds-pg image-pg

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the checksums of its inputs and is rewritten only when
# they change, so make's date test follows content rather than file dates.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
.PHONY: synth-pg floorplan-pg scan-pg pdn-pg global-pg stitch-pg place-pg check-floorplan-pg \
        cts-pg grt-pg route-pg eco-pg final-pg gds-pg views-pg image-pg clean-pg

synth-pg:           $(PG_BUILD)/synth.v
floorplan-pg:       $(PG_BUILD)/1_floorplan.odb
scan-pg:            $(PG_BUILD)/2_scan.odb
pdn-pg:             $(PG_BUILD)/3_pdn.odb
global-pg:          $(PG_BUILD)/4_1_global.odb
stitch-pg:          $(PG_BUILD)/4_2_stitch.odb
place-pg:           $(PG_BUILD)/4_place.odb
check-floorplan-pg: $(PG_BUILD)/check_floorplan.rpt
cts-pg:             $(PG_BUILD)/5_cts.odb
grt-pg:             $(PG_BUILD)/6_1_grt.odb
route-pg:           $(PG_BUILD)/6_2_route.odb
eco-pg:             $(PG_BUILD)/6_3_eco.odb
final-pg:           $(PG_BUILD)/6_final.odb
gds-pg:             $(PG_BUILD)/6_final.gds
views-pg:           $(PG_BUILD)/views/$(PG).lef
image-pg:           $(PG_BUILD)/routed.png

$(eval $(call stamp,$(PG_BUILD)/synth.md5,$(PG_RTL) flow/synth.tcl $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/floorplan.md5,$(PG_BUILD)/synth.v flow/floorplan.tcl $(PG_PIN_PLAN) $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/scan.md5,$(PG_BUILD)/1_floorplan.odb flow/scan_swap.tcl $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/pdn.md5,$(PG_BUILD)/2_scan.odb flow/pdn.tcl $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/global.md5,$(PG_BUILD)/3_pdn.odb flow/global_place.tcl $(PG_SDC) $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/stitch.md5,$(PG_BUILD)/4_1_global.odb flow/scan_stitch.tcl $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/place.md5,$(PG_BUILD)/4_2_stitch.odb flow/place.tcl flow/spares.tcl flow/image.py $(PG_SDC) $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/check.md5,$(PG_BUILD)/4_place.def scripts/check_floorplan.py $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/cts.md5,$(PG_BUILD)/4_place.odb flow/cts.tcl $(PG_SDC) $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/grt.md5,$(PG_BUILD)/5_cts.odb flow/global_route.tcl $(PG_SDC) $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/route.md5,$(PG_BUILD)/6_1_grt.odb flow/route.tcl $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/eco.md5,$(PG_BUILD)/6_2_route.odb flow/extract.tcl flow/eco.tcl $(PG_SDC) $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/final.md5,$(PG_BUILD)/6_3_eco.odb flow/final.tcl $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/gds.md5,$(PG_BUILD)/6_final.def flow/stream.py))
$(eval $(call stamp,$(PG_BUILD)/views.md5,$(PG_BUILD)/6_final.odb $(PG_BUILD)/6_final.spef flow/views.tcl \
  flow/check_derates.tcl flow/view_tables.py $(PG_SDC) $(SETTINGS)))
$(eval $(call stamp,$(PG_BUILD)/image.md5,$(PG_BUILD)/6_final.def flow/image.py))

$(PG_BUILD)/synth.v: $(PG_BUILD)/synth.md5
	$(TIMED) env $(PG_ENV) RTL_FILES="$(PG_RTL)" $(YOSYS) -q -l $(PG_BUILD)/synth.log -c flow/synth.tcl

$(PG_BUILD)/1_floorplan.odb: $(PG_BUILD)/floorplan.md5
	$(TIMED) env $(PG_ENV) PIN_PLAN="$(PG_PIN_PLAN)" $(OPENROAD_RUN) -log $(PG_BUILD)/1_floorplan.log flow/floorplan.tcl

$(PG_BUILD)/2_scan.odb: $(PG_BUILD)/scan.md5
	$(TIMED) env $(PG_ENV) $(OPENROAD_RUN) -log $(PG_BUILD)/2_scan.log flow/scan_swap.tcl

$(PG_BUILD)/3_pdn.odb: $(PG_BUILD)/pdn.md5
	$(TIMED) env $(PG_ENV) $(OPENROAD_RUN) -log $(PG_BUILD)/3_pdn.log flow/pdn.tcl

$(PG_BUILD)/4_1_global.odb: $(PG_BUILD)/global.md5
	$(TIMED) env $(PG_ENV) SDC_FILE=$(PG_SDC) $(OPENROAD_RUN) -log $(PG_BUILD)/4_1_global.log flow/global_place.tcl

$(PG_BUILD)/4_2_stitch.odb $(PG_BUILD)/chains.txt &: $(PG_BUILD)/stitch.md5
	$(TIMED) env $(PG_ENV) $(OPENROAD_RUN) -log $(PG_BUILD)/4_2_stitch.log flow/scan_stitch.tcl

$(PG_BUILD)/4_place.odb $(PG_BUILD)/4_place.def &: $(PG_BUILD)/place.md5
	$(TIMED) env $(PG_ENV) SDC_FILE=$(PG_SDC) $(OPENROAD_RUN) -log $(PG_BUILD)/4_place.log flow/place.tcl
	$(PYTHON) flow/image.py --def $(PG_BUILD)/4_place.def --lef $(IMAGE_LEF) --out $(PG_BUILD)/placed.png

$(PG_BUILD)/check_floorplan.rpt: $(PG_BUILD)/check.md5
	$(PYTHON) scripts/check_floorplan.py --def $(PG_BUILD)/4_place.def \
	  --settings $(SETTINGS) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(PG_BUILD)/5_cts.odb: $(PG_BUILD)/cts.md5
	$(TIMED) env $(PG_ENV) SDC_FILE=$(PG_SDC) $(OPENROAD_RUN) -log $(PG_BUILD)/5_cts.log flow/cts.tcl

# Global route stops, writing no database, on overflow or on timing too far
# off to leave to detailed routing.
$(PG_BUILD)/6_1_grt.odb: $(PG_BUILD)/grt.md5
	$(TIMED) env $(PG_ENV) SDC_FILE=$(PG_SDC) $(OPENROAD_RUN) -log $(PG_BUILD)/6_1_grt.log flow/global_route.tcl

$(PG_BUILD)/6_2_route.odb: $(PG_BUILD)/route.md5
	$(TIMED) env $(PG_ENV) $(OPENROAD_RUN) -log $(PG_BUILD)/6_2_route.log flow/route.tcl

# Parasitics, setup swaps at the slow corner, then those swaps and the hold
# swaps at the fast corner, a session each
$(PG_BUILD)/6_3_eco.odb: $(PG_BUILD)/eco.md5
	$(TIMED) env $(PG_ENV) EXTRACT_INPUT=$(PG_BUILD)/6_2_route.odb EXTRACT_OUTPUT=$(PG_BUILD)/6_2_route.spef \
	  $(OPENROAD_RUN) -log $(PG_BUILD)/6_2_route_extract.log flow/extract.tcl
	$(TIMED) env $(PG_ENV) SDC_FILE=$(PG_SDC) CORNER=SS \
	  $(OPENROAD_RUN) -log $(PG_BUILD)/6_3_eco_ss.log flow/eco.tcl
	$(TIMED) env $(PG_ENV) SDC_FILE=$(PG_SDC) CORNER=FF \
	  $(OPENROAD_RUN) -log $(PG_BUILD)/6_3_eco_ff.log flow/eco.tcl

$(PG_BUILD)/6_final.odb $(PG_BUILD)/6_final.def $(PG_BUILD)/6_final.v $(PG_BUILD)/6_final.spef &: $(PG_BUILD)/final.md5
	$(TIMED) env $(PG_ENV) $(OPENROAD_RUN) -log $(PG_BUILD)/6_final.log flow/final.tcl

$(PG_BUILD)/6_final.gds: $(PG_BUILD)/gds.md5
	$(TIMED) $(PYTHON) flow/stream.py --def $(PG_BUILD)/6_final.def --top $(PG) --out $@ \
	  > $(PG_BUILD)/stream.log 2>&1 || { cat $(PG_BUILD)/stream.log; exit 1; }

# One session a corner, so that each view has its own corner's delays. The
# slow session also writes the abstract. The timing views are targets too,
# so that the strip's stages that read them can be made from an empty build.
PG_VIEW_LIBS := $(foreach corner,ss tt ff,$(PG_BUILD)/views/$(PG)_$(corner).lib \
                  $(PG_BUILD)/views/$(PG)_$(corner).arrivals)

$(PG_BUILD)/views/$(PG).lef $(PG_VIEW_LIBS) &: $(PG_BUILD)/views.md5
	@mkdir -p $(@D)
	for corner in FF TT SS; do \
	  $(TIMED) env $(PG_ENV) CORNER=$$corner SDC_FILE=$(PG_SDC) WRITE_MODEL=0 \
	    $(OPENROAD_RUN) -log $(PG_BUILD)/timing_$$corner.log flow/views.tcl || exit 1; \
	  $(TIMED) env $(PG_ENV) CORNER=$$corner SDC_FILE=$(PG_SDC) WRITE_MODEL=1 \
	    $(OPENROAD_RUN) -log $(PG_BUILD)/views_$$corner.log flow/views.tcl || exit 1; \
	  $(TIMED) env $(PG_ENV) CORNER=$$corner SDC_FILE=$(PG_SDC) WRITE_MODEL=2 \
	    $(OPENROAD_RUN) -log $(PG_BUILD)/derates_$$corner.log flow/views.tcl || exit 1; \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(PYTHON) flow/view_tables.py --out $(PG_BUILD)/views/$(PG)_$$lower.lib \
	    $$(cat $(PG_BUILD)/views/slews/$(PG)_$$lower.list) || exit 1; \
	done

$(PG_BUILD)/routed.png: $(PG_BUILD)/image.md5
	$(PYTHON) flow/image.py --def $(PG_BUILD)/6_final.def --lef $(IMAGE_LEF) --routed --out $@

clean-pg:
	rm -rf $(PG_BUILD)

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------
include flow/strip.mk
include flow/ci.mk
include flow/checks.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/eco.mk
