# ============================================================================
# strip.mk -- physical flow of the strip top level
# ============================================================================

# Included by the Makefile after its partition rules: it uses their stamp
# macro and the names PG, PG_BUILD, RTL_FILES, SETTINGS, YOSYS and OPENROAD.

STRIP          := sdd_strip
STRIP_BUILD    := build/$(STRIP)
STRIP_VIEWS    := $(STRIP_BUILD)/views
STRIP_THREADS  ?= 4
STRIP_ENV      := DESIGN=$(STRIP) BUILD_DIR=$(STRIP_BUILD) THREADS=$(STRIP_THREADS)
STRIP_OPENROAD := $(OPENROAD) -no_init -no_splash -threads $(STRIP_THREADS) -exit
STRIP_COMMON   := flow/strip/common.tcl $(SETTINGS) views/core_pll.lef

# The database that the final stage fills and writes out
STRIP_FINAL_INPUT ?= 6_4_closing

# The top reads the routed partition's views (views-pg). Before those exist,
# views-strip writes the same views from the placed partition, and
# PARTITION_VIEWS=$(STRIP_VIEWS) points the top at them.
PARTITION_VIEWS ?= $(PG_BUILD)/views
PARTITION_ODB   ?= $(PG_BUILD)/4_place.odb
PARTITION_ENV   := PARTITION_LEF=$(PARTITION_VIEWS)/$(PG).lef \
                   PARTITION_LIB=$(PARTITION_VIEWS)/$(PG)_CORNER.lib \
                   PARTITION_ARRIVALS=$(PARTITION_VIEWS)/$(PG)_CORNER.arrivals

# The partition's chain description, which the top's chain file repeats
PARTITION_CHAINS ?= $(PG_BUILD)/chains.txt

.PHONY: views-strip synth-strip floorplan-strip pdn-strip place-strip check-keepout-strip \
        pins-strip clean-strip cts-strip grt-strip route-strip eco-strip final-strip gds-strip \
        image-strip reports-strip closing-strip

views-strip:         $(STRIP_VIEWS)/$(PG).lef
synth-strip:         $(STRIP_BUILD)/synth.v
floorplan-strip:     $(STRIP_BUILD)/2_floorplan.odb
pdn-strip:           $(STRIP_BUILD)/3_pdn.odb
place-strip:         $(STRIP_BUILD)/4_place.odb
check-keepout-strip: $(STRIP_BUILD)/check_keepout.rpt
cts-strip:           $(STRIP_BUILD)/5_cts.odb
grt-strip:           $(STRIP_BUILD)/6_1_grt.odb
route-strip:         $(STRIP_BUILD)/6_2_route.odb
final-strip:         $(STRIP_BUILD)/6_final.odb
gds-strip:           $(STRIP_BUILD)/6_final.gds
image-strip:         $(STRIP_BUILD)/routed.png
eco-strip:           $(STRIP_BUILD)/6_3_eco.odb
closing-strip:       $(STRIP_BUILD)/6_4_closing.odb

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
$(eval $(call stamp,$(STRIP_BUILD)/views.md5,$(PARTITION_ODB) sdc/$(PG).func.sdc \
  flow/strip/partition_views.tcl flow/check_derates.tcl flow/view_tables.py $(SETTINGS)))
$(eval $(call stamp,$(STRIP_BUILD)/synth.md5,$(RTL_FILES) flow/synth.tcl $(SETTINGS)))
$(eval $(call stamp,$(STRIP_BUILD)/floorplan.md5,$(STRIP_BUILD)/synth.v $(PARTITION_VIEWS)/$(PG).lef \
  flow/strip/floorplan.tcl flow/strip/scan_swap.tcl $(STRIP_COMMON)))
$(eval $(call stamp,$(STRIP_BUILD)/pdn.md5,$(STRIP_BUILD)/2_floorplan.odb flow/strip/pdn.tcl \
  flow/strip/bump_sources.tcl $(STRIP_COMMON)))
$(eval $(call stamp,$(STRIP_BUILD)/place.md5,$(STRIP_BUILD)/3_pdn.odb flow/strip/place.tcl flow/spares.tcl \
  flow/strip/scan_stitch.tcl $(PARTITION_CHAINS) flow/strip/image.tcl sdc/$(STRIP).func.sdc $(STRIP_COMMON)))
$(eval $(call stamp,$(STRIP_BUILD)/keepout.md5,$(STRIP_BUILD)/4_place.odb scripts/check_keepout.py))

# ----------------------------------------------------------------------------
# Partition views from the placed partition
# ----------------------------------------------------------------------------
# One session a corner, as for the routed views, each followed by the merge
# that adds the derates to the checks. The slow session also writes the
# abstract.
$(STRIP_VIEWS)/$(PG).lef: $(STRIP_BUILD)/views.md5
	for corner in FF TT SS; do \
	  $(STRIP_ENV) CORNER=$$corner PARTITION_ODB=$(PARTITION_ODB) PARTITION_SDC=sdc/$(PG).func.sdc \
	    $(STRIP_OPENROAD) -log $(STRIP_BUILD)/views_$$corner.log flow/strip/partition_views.tcl \
	    || exit 1; \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(PYTHON) flow/view_tables.py --out $(STRIP_VIEWS)/$(PG)_$$lower.lib \
	    $$(cat $(STRIP_VIEWS)/slews/$(PG)_$$lower.list) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The partition's synthesis script serves the top. The partition enters as a
# black box made of its port list alone, because the frontend's own black-box
# option exports its generate variables as parameters, which the timer's
# netlist reader refuses.
STRIP_RTL := $(filter-out rtl/$(PG).sv,$(RTL_FILES)) $(STRIP_BUILD)/$(PG)_ports.sv

$(STRIP_BUILD)/$(PG)_ports.sv: rtl/$(PG).sv
	@mkdir -p $(@D)
	{ echo '(* blackbox *)'; sed -n '/^module $(PG) /,/^);/p' $<; echo 'endmodule'; } > $@

$(STRIP_BUILD)/synth.v: $(STRIP_BUILD)/synth.md5 $(STRIP_BUILD)/$(PG)_ports.sv
	$(STRIP_ENV) RTL_FILES="$(STRIP_RTL)" $(YOSYS) -q -l $(STRIP_BUILD)/synth.log -c flow/synth.tcl

$(STRIP_BUILD)/2_floorplan.odb: $(STRIP_BUILD)/floorplan.md5
	$(STRIP_ENV) $(PARTITION_ENV) STRIP_NETLIST=$(STRIP_BUILD)/synth.v \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/2_floorplan.log flow/strip/floorplan.tcl

# The sign-off configuration includes a committed copy of the feed points,
# which must match the grid just built.
$(STRIP_BUILD)/3_pdn.odb $(STRIP_BUILD)/$(STRIP).sources.toml &: $(STRIP_BUILD)/pdn.md5
	$(STRIP_ENV) $(PARTITION_ENV) \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/3_pdn.log flow/strip/pdn.tcl
	cmp $(STRIP_BUILD)/$(STRIP).sources.toml signoff/$(STRIP).sources.toml \
	  || { echo "signoff/$(STRIP).sources.toml is not the grid's: copy $(STRIP_BUILD)/$(STRIP).sources.toml"; exit 1; }

# Global placement, the scan stitch and legalization run in one session, each
# leaving its checkpoint (4_1_global, 4_2_stitch and chains.txt, 4_place).
$(STRIP_BUILD)/4_place.odb $(STRIP_BUILD)/4_place.def $(STRIP_BUILD)/chains.txt &: $(STRIP_BUILD)/place.md5
	$(STRIP_ENV) $(PARTITION_ENV) STRIP_SDC=sdc/$(STRIP).func.sdc PARTITION_CHAINS=$(PARTITION_CHAINS) \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/4_place.log flow/strip/place.tcl
	$(STRIP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui flow/strip/image.tcl \
	  > $(STRIP_BUILD)/4_image.log 2>&1

$(STRIP_BUILD)/check_keepout.rpt: $(STRIP_BUILD)/keepout.md5
	$(OPENROAD) -python -exit scripts/check_keepout.py --db $(STRIP_BUILD)/4_place.odb > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off
# ----------------------------------------------------------------------------
# These stages read the routed partition's views, whose clock tree latency
# the top's tree is balanced against.
STRIP_TIMING := flow/strip/corners.tcl sdc/$(STRIP).func.sdc \
                $(foreach corner,ss tt ff,$(PARTITION_VIEWS)/$(PG)_$(corner).lib views/core_pll_$(corner).lib) \
                $(foreach corner,ss ff,$(PARTITION_VIEWS)/$(PG)_$(corner).arrivals)

$(eval $(call stamp,$(STRIP_BUILD)/cts.md5,$(STRIP_BUILD)/4_place.odb flow/strip/cts.tcl \
  $(STRIP_TIMING) $(STRIP_COMMON)))

$(STRIP_BUILD)/5_cts.odb: $(STRIP_BUILD)/cts.md5
	$(STRIP_ENV) $(PARTITION_ENV) STRIP_SDC=sdc/$(STRIP).func.sdc \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/5_cts.log flow/strip/cts.tcl

$(eval $(call stamp,$(STRIP_BUILD)/grt.md5,$(STRIP_BUILD)/5_cts.odb flow/strip/global_route.tcl \
  flow/strip/global_route_shift.tcl sdc/$(STRIP).shift.sdc $(STRIP_TIMING) $(STRIP_COMMON)))

# Global route stops, leaving only 6_1_grt_gate.odb, on overflow or on timing
# too far off to leave to detailed routing. The functional session repairs
# in func, the second adds hold buffers in shift, one mode a session.
$(STRIP_BUILD)/6_1_grt.odb: $(STRIP_BUILD)/grt.md5
	$(STRIP_ENV) $(PARTITION_ENV) STRIP_SDC=sdc/$(STRIP).func.sdc \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/6_1_grt.log flow/strip/global_route.tcl
	$(STRIP_ENV) $(PARTITION_ENV) \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/6_1_grt_shift.log flow/strip/global_route_shift.tcl

$(eval $(call stamp,$(STRIP_BUILD)/route.md5,$(STRIP_BUILD)/6_1_grt.odb flow/strip/route.tcl $(STRIP_COMMON)))
$(eval $(call stamp,$(STRIP_BUILD)/final.md5,$(STRIP_BUILD)/$(STRIP_FINAL_INPUT).odb flow/strip/final.tcl $(STRIP_COMMON)))
$(eval $(call stamp,$(STRIP_BUILD)/gds.md5,$(STRIP_BUILD)/6_final.def $(PG_BUILD)/6_final.gds \
  $(PARTITION_VIEWS)/$(PG).lef views/core_pll.lef flow/stream.py))

$(STRIP_BUILD)/6_2_route.odb: $(STRIP_BUILD)/route.md5
	$(STRIP_ENV) $(PARTITION_ENV) $(STRIP_OPENROAD) -log $(STRIP_BUILD)/6_2_route.log flow/strip/route.tcl

$(STRIP_BUILD)/6_final.odb $(STRIP_BUILD)/6_final.def $(STRIP_BUILD)/6_final.v $(STRIP_BUILD)/6_final.spef &: \
  $(STRIP_BUILD)/final.md5
	$(STRIP_ENV) $(PARTITION_ENV) FINAL_INPUT=$(STRIP_FINAL_INPUT) \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/6_final.log flow/strip/final.tcl

# Timing ECO on the routed strip, one round a mode, each from the extraction
# of the round before, and a closing functional round on the shift round's
# extraction (eco.tcl, ECO_MODE=close). Between them a session writes each
# port buffer's functional setup slack on the functional round's extraction,
# which the shift round reads. The rounds repair the setup, hold and slew
# misses that the estimates of global routing did not show. Most hold misses
# are repaired by the shift session after global routing, so few reach this
# stage. The closing stage and then the final stage read its result;
# STRIP_FINAL_INPUT=6_2_route leaves both out.
$(eval $(call stamp,$(STRIP_BUILD)/eco.md5,$(STRIP_BUILD)/6_2_route.odb flow/extract.tcl \
  flow/strip/eco.tcl sdc/$(STRIP).shift.sdc $(STRIP_TIMING) $(STRIP_COMMON)))

# A round whose detailed router stops on a pin without an access point
# (DRT-1231) runs again, with that pin's net routed again too.
define strip_eco_round
	for attempt in 1 2 3; do \
	  $(STRIP_ENV) $(PARTITION_ENV) ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) \
	    $(STRIP_OPENROAD) -log $(STRIP_BUILD)/$(4).log flow/strip/eco.tcl && break; \
	  cp $(STRIP_BUILD)/$(4).log $(STRIP_BUILD)/$(4)_attempt$$attempt.log; \
	  grep -q "DRT-1231" $(STRIP_BUILD)/$(4).log || exit 1; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(STRIP_BUILD)/$(4).log \
	    >> $(STRIP_BUILD)/$(3)_access_pins.txt; \
	  [ $$attempt -lt 3 ] || { echo "eco: the $(1) round's router stopped in three attempts"; exit 1; }; \
	done
endef

$(STRIP_BUILD)/6_3_eco.odb: $(STRIP_BUILD)/eco.md5
	$(STRIP_ENV) EXTRACT_INPUT=$(STRIP_BUILD)/6_2_route.odb EXTRACT_OUTPUT=$(STRIP_BUILD)/6_2_route.spef \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/6_2_route_extract.log flow/extract.tcl
	rm -f $(STRIP_BUILD)/6_3_eco_*access_pins.txt
	$(call strip_eco_round,func,6_2_route,6_3_eco_func,6_3_eco_func)
	$(STRIP_ENV) EXTRACT_INPUT=$(STRIP_BUILD)/6_3_eco_func.odb EXTRACT_OUTPUT=$(STRIP_BUILD)/6_3_eco_func.spef \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/6_3_eco_func_extract.log flow/extract.tcl
	$(STRIP_ENV) $(PARTITION_ENV) ECO_MODE=port_setup ECO_INPUT=6_3_eco_func ECO_OUTPUT=6_3_eco_func \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/6_3_eco_port_setup.log flow/strip/eco.tcl
	$(call strip_eco_round,shift,6_3_eco_func,6_3_eco_shift,6_3_eco_shift)
	$(STRIP_ENV) EXTRACT_INPUT=$(STRIP_BUILD)/6_3_eco_shift.odb EXTRACT_OUTPUT=$(STRIP_BUILD)/6_3_eco_shift.spef \
	  $(STRIP_OPENROAD) -log $(STRIP_BUILD)/6_3_eco_shift_extract.log flow/extract.tcl
	rm -f $(STRIP_BUILD)/6_3_eco_stopped_nets.txt $(STRIP_BUILD)/6_3_eco_attempt*.log
	for attempt in 1 2 3 4; do \
	  $(STRIP_ENV) $(PARTITION_ENV) ECO_MODE=close ECO_INPUT=6_3_eco_shift ECO_OUTPUT=6_3_eco \
	    $(STRIP_OPENROAD) -log $(STRIP_BUILD)/6_3_eco.log flow/strip/eco.tcl && exit 0; \
	  cp $(STRIP_BUILD)/6_3_eco.log $(STRIP_BUILD)/6_3_eco_attempt$$attempt.log; \
	  if grep -q "DRT-1231" $(STRIP_BUILD)/6_3_eco.log; then \
	    sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(STRIP_BUILD)/6_3_eco.log \
	      >> $(STRIP_BUILD)/6_3_eco_access_pins.txt; \
	  else \
	    grep -q "FLW-0129" $(STRIP_BUILD)/6_3_eco.log || exit 1; \
	  fi; \
	done; \
	echo "eco: the closing round stopped in four attempts"; exit 1

# The closing stage resizes the drivers listed in closing_resizes.txt and
# routes a foreign net that the router took into the PLL's pin corridor
# again, with the corridor closed to it. With neither, it copies the
# database.
$(eval $(call stamp,$(STRIP_BUILD)/closing.md5,$(STRIP_BUILD)/6_3_eco.odb flow/strip/closing.py \
  flow/strip/closing_resizes.txt $(STRIP_COMMON)))

$(STRIP_BUILD)/6_4_closing.odb: $(STRIP_BUILD)/closing.md5
	$(STRIP_ENV) $(PARTITION_ENV) CLOSING_INPUT=6_3_eco CLOSING_OUTPUT=6_4_closing \
	  CLOSING_RESIZES=flow/strip/closing_resizes.txt \
	  $(OPENROAD) -python -threads $(STRIP_THREADS) -exit flow/strip/closing.py \
	  > $(STRIP_BUILD)/6_4_closing.log 2>&1 || { tail -20 $(STRIP_BUILD)/6_4_closing.log; exit 1; }

# The partitions are streamed from their own GDS, the PLL as its outline.
$(STRIP_BUILD)/6_final.gds: $(STRIP_BUILD)/gds.md5
	$(PYTHON) flow/stream.py --def $(STRIP_BUILD)/6_final.def --top $(STRIP) --out $@ \
	  --lef $(PARTITION_VIEWS)/$(PG).lef --lef views/core_pll.lef \
	  --block $(PG)=$(PG_BUILD)/6_final.gds --abstract core_pll=views/core_pll.lef \
	  > $(STRIP_BUILD)/stream.log 2>&1 || { cat $(STRIP_BUILD)/stream.log; exit 1; }

$(STRIP_BUILD)/routed.png: $(STRIP_BUILD)/6_final.odb flow/strip/image.tcl
	$(STRIP_ENV) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui \
	  flow/strip/image.tcl > $(STRIP_BUILD)/6_image.log 2>&1

# ----------------------------------------------------------------------------
# Partition pin plan
# ----------------------------------------------------------------------------
# Writes the committed plan that the partition's floorplan reads. Run by
# hand after a top placement, then rebuild the partition and its views.
pins-strip: $(STRIP_BUILD)/4_place.odb
	$(OPENROAD) -python -exit scripts/assign_pins.py --db $< --out flow/strip/partition_pins.tcl \
	  | tee $(STRIP_BUILD)/assign_pins.rpt

clean-strip:
	rm -rf $(STRIP_BUILD)
