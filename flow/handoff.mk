# ============================================================================
# handoff.mk -- strip views for chip integration and their read-back
# ============================================================================

# Included by the Makefile after the strip's rules: it uses STRIP, STRIP_BUILD,
# PG, PG_BUILD, PARTITION_VIEWS, KIT_LEF, PYTHON and OPENROAD. Every view is
# built from the strip's final database and read back in a fresh session.

HANDOFF         := build/handoff
HANDOFF_SCRATCH := build/h_handoff
HANDOFF_THREADS ?= 2
HANDOFF_STA     ?= sta
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

HANDOFF_ODB     ?= $(STRIP_BUILD)/6_final.odb
HANDOFF_DEF     ?= $(STRIP_BUILD)/6_final.def
HANDOFF_NETLIST ?= $(STRIP_BUILD)/6_final.v
HANDOFF_SPEF    ?= $(STRIP_BUILD)/6_final.spef
HANDOFF_GDS     ?= $(STRIP_BUILD)/6_final.gds
HANDOFF_PG_V    ?= $(PG_BUILD)/6_final.v
HANDOFF_PG_SPEF ?= $(PG_BUILD)/6_final.spef
HANDOFF_PG_DEF  ?= $(PG_BUILD)/6_final.def
HANDOFF_CHAINS  ?= $(STRIP_BUILD)/chains.txt
HANDOFF_PG_LIB  := $(PARTITION_VIEWS)/$(PG)_CORNER.lib
HANDOFF_COPIES  := u_pg0 u_pg1 u_pg2 u_pg3 u_pg4 u_pg5 u_pg6 u_pg7

# The flow's outputs are read, never remade: make handoff only follows their
# checksums, so that it cannot start the flow.
HANDOFF_INPUTS := $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_GDS) $(HANDOFF_CHAINS) \
                  $(HANDOFF_PG_V) $(HANDOFF_PG_SPEF) $(HANDOFF_PG_DEF) $(PARTITION_VIEWS)/$(PG).lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_PG_LIB)))
HANDOFF_STAMP  := $(HANDOFF_SCRATCH)/inputs.md5

HANDOFF_ENV      = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ODB=$(HANDOFF_ODB) \
                   HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_PARTITION_LIB=$(HANDOFF_PG_LIB)
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SESSION  = flow/handoff/common.tcl $(HANDOFF_STAMP)
handoff_upper    = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

HANDOFF_VIEWS := \
  $(HANDOFF)/gds/$(STRIP).gds \
  $(HANDOFF)/lef/$(STRIP).lef \
  $(HANDOFF)/lef/$(PG).lef \
  $(HANDOFF)/lef/core_pll.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(STRIP)_$(corner).lib \
    $(HANDOFF)/lib/$(PG)_$(corner).lib $(HANDOFF)/lib/core_pll_$(corner).lib) \
  $(HANDOFF)/netlist/$(STRIP).v \
  $(HANDOFF)/netlist/$(PG).v \
  $(HANDOFF)/netlist/core_pll_model.sv \
  $(HANDOFF)/spef/$(STRIP).spef \
  $(HANDOFF)/spef/$(PG).spef \
  $(HANDOFF)/scan/$(STRIP).chains.txt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(STRIP).$(mode).sdc)

HANDOFF_REPORTS := \
  $(HANDOFF)/reports/gds_check.rpt \
  $(HANDOFF)/reports/lef_check.rpt \
  $(HANDOFF)/reports/netlist_check.rpt \
  $(HANDOFF)/reports/sdc_check.rpt \
  $(HANDOFF)/reports/model_check.rpt \
  $(HANDOFF)/reports/pc_clk_ss.rpt \
  $(HANDOFF)/reports/pc_clk_ff.rpt

.PHONY: handoff handoff-selftest handoff-flat-check handoff-clean

# The release's views. ECO 1's are made by handoff-eco1, at commit 10563e8
# only.
handoff: $(HANDOFF)/MANIFEST

# A session writes its log, which is shown in part when it fails.
handoff_log = > $(1) 2>&1 || { tail -5 $(1); exit 1; }

# A failed check keeps its report under .fail.rpt and stops the build.
define handoff_check
	@mkdir -p $(@D)
	$(1) --report $@.new > /dev/null || { mv $@.new $(@:.rpt=.fail.rpt); cat $(@:.rpt=.fail.rpt); exit 1; }
	mv $@.new $@
	@rm -f $(@:.rpt=.fail.rpt)
	@tail -1 $@
endef

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(@D)
	@md5sum $(HANDOFF_INPUTS) > $@.new || { rm -f $@.new; echo "make handoff reads the final databases: build them first"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# GDS, netlist and parasitics
# ----------------------------------------------------------------------------
# The strip's own GDS already holds the partitions' layout, streamed with
# the platform's layer map. It is copied as it is and checked.
$(HANDOFF)/gds/$(STRIP).gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF)/netlist/$(STRIP).v: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_NETLIST) $@

$(HANDOFF)/netlist/$(PG).v: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_PG_V) $@

$(HANDOFF)/netlist/core_pll_model.sv: rtl/models/core_pll_model.sv
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so one SPEF serves both RC corners.
$(HANDOFF)/spef/$(STRIP).spef: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_SPEF) $@

$(HANDOFF)/spef/$(PG).spef: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_PG_SPEF) $@

# The chain description gives every flop's place and link polarity.
$(HANDOFF)/scan/$(STRIP).chains.txt: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_CHAINS) $@

# ----------------------------------------------------------------------------
# Partition and PLL views
# ----------------------------------------------------------------------------
$(HANDOFF)/lef/$(PG).lef: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(PARTITION_VIEWS)/$(PG).lef $@

$(HANDOFF)/lef/core_pll.lef: views/core_pll.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lib/$(PG)_%.lib: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(PARTITION_VIEWS)/$(PG)_$*.lib $@

$(HANDOFF)/lib/core_pll_%.lib: views/core_pll_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
$(HANDOFF)/lef/$(STRIP).lef: $(HANDOFF_STAMP) flow/handoff/common.tcl flow/handoff/abstract.tcl flow/handoff/lef.py
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)/abstract
	env $(HANDOFF_ENV) HANDOFF_OUT=$(HANDOFF_SCRATCH)/abstract HANDOFF_CORNER=ss \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl $(call handoff_log,$(HANDOFF_SCRATCH)/abstract/abstract.log)
	$(PYTHON) flow/handoff/lef.py --raw $(HANDOFF_SCRATCH)/abstract/$(STRIP).raw.lef --out $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# One session a mode and corner reads the committed SDC with the sign-off
# helper and writes every register's arrival. The hand-off SDC names the
# register nearest the mean at all three corners.
$(HANDOFF_SCRATCH)/arrivals/%.tsv: $(HANDOFF_SESSION) flow/handoff/arrivals.tcl \
  $(foreach mode,$(HANDOFF_MODES),sdc/$(STRIP).$(mode).sdc)
	@mkdir -p $(@D)
	env $(HANDOFF_ENV) HANDOFF_OUT=$(@D) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_SDC=sdc/$(STRIP).$(firstword $(subst _, ,$*)).sdc HANDOFF_TABLE=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff/arrivals.tcl $(call handoff_log,$(@D)/$*.log)
	mv $@.new $@

HANDOFF_TABLES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF_SCRATCH)/arrivals/$(mode)_$(corner).tsv))
.SECONDARY: $(HANDOFF_TABLES)

$(HANDOFF)/sdc/$(STRIP).%.sdc: sdc/$(STRIP).%.sdc flow/handoff/sdc.py \
  $(HANDOFF_SCRATCH)/arrivals/%_ss.tsv $(HANDOFF_SCRATCH)/arrivals/%_tt.tsv $(HANDOFF_SCRATCH)/arrivals/%_ff.tsv
	@mkdir -p $(@D) $(HANDOFF)/reports
	$(PYTHON) flow/handoff/sdc.py --sdc $< --out $@ --report $(HANDOFF)/reports/sdc_$*_pins.rpt \
	  --tables $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SCRATCH)/arrivals/$*_$(corner).tsv)

$(HANDOFF)/reports/sdc_check.rpt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(STRIP).$(mode).sdc) \
  scripts/handoff_check_sdc.py
	$(call handoff_check,$(PYTHON) scripts/handoff_check_sdc.py \
	  $(foreach mode,$(HANDOFF_MODES),--mode $(mode)=$(HANDOFF)/sdc/$(STRIP).$(mode).sdc) \
	  --reference $(HANDOFF_SCRATCH)/arrivals --odb $(HANDOFF_ODB) --spef $(HANDOFF_SPEF) \
	  --partition-lib $(HANDOFF_PG_LIB) --threads $(HANDOFF_THREADS) --openroad $(OPENROAD) \
	  --out $(HANDOFF_SCRATCH)/sdc_check)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# One session a corner, from the functional constraints without drivers.
# write_timing_model gives the skeleton, and the arcs are characterized in
# the same session with the derates and put into it.
$(HANDOFF)/lib/$(STRIP)_%.lib: $(HANDOFF)/sdc/$(STRIP).func.sdc $(HANDOFF_SESSION) flow/handoff/model.tcl \
  flow/handoff/liberty.py
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)/model_$*
	env $(HANDOFF_ENV) HANDOFF_OUT=$(HANDOFF_SCRATCH)/model_$* HANDOFF_CORNER=$* HANDOFF_SDC=$< \
	  $(HANDOFF_OPENROAD) flow/handoff/model.tcl $(call handoff_log,$(HANDOFF_SCRATCH)/model_$*/model.log)
	$(PYTHON) flow/handoff/liberty.py --skeleton $(HANDOFF_SCRATCH)/model_$*/$(STRIP)_$*.skeleton.lib \
	  --arcs $(HANDOFF_SCRATCH)/model_$*/$(STRIP)_$*.arcs.tsv --out $@

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------
$(HANDOFF)/reports/gds_check.rpt: $(HANDOFF)/gds/$(STRIP).gds scripts/handoff_check_gds.py
	$(call handoff_check,$(PYTHON) scripts/handoff_check_gds.py --gds $< --top $(STRIP) --top-def $(HANDOFF_DEF) \
	  --block $(PG)=$(HANDOFF_PG_DEF) --copies $(words $(HANDOFF_COPIES)))

$(HANDOFF)/reports/lef_check.rpt: $(HANDOFF)/lef/$(STRIP).lef scripts/handoff_check_lef.py
	$(call handoff_check,$(OPENROAD) -python -exit scripts/handoff_check_lef.py --db $(HANDOFF_ODB) --lef $< \
	  --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef)

$(HANDOFF)/reports/netlist_check.rpt: $(HANDOFF)/netlist/$(STRIP).v $(HANDOFF)/lef/$(STRIP).lef \
  scripts/handoff_check_netlist.py
	$(call handoff_check,$(PYTHON) scripts/handoff_check_netlist.py --netlist $< --top $(STRIP) \
	  --cell $(PG)=$(words $(HANDOFF_COPIES)) --cell core_pll=1 --lef $(HANDOFF)/lef/$(STRIP).lef)

# The model's port slack against the strip read flat with the partitions by
# their Liberty views, as sign-off reads it, both with the derates
HANDOFF_MODEL_BASE  = $(PYTHON) scripts/handoff_check_model.py --sta $(HANDOFF_STA) \
  --models $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/lib/$(STRIP)_$(corner).lib) \
  --netlist $(HANDOFF_NETLIST) --spef $(HANDOFF_SPEF)
HANDOFF_MODEL_CHECK = $(HANDOFF_MODEL_BASE) --partition-lib $(HANDOFF_PG_LIB)

$(HANDOFF)/reports/model_check.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(STRIP)_$(corner).lib) \
  scripts/handoff_check_model.py scripts/handoff_port_timing.tcl
	$(call handoff_check,$(HANDOFF_MODEL_CHECK) --out $(HANDOFF_SCRATCH)/model_check)

# The same comparison against both levels by their netlists and parasitics
# shows what the partition's own model adds. It is not part of the hand-off's
# pass: the partition's model has its checks as tables over the input slew,
# with the constraints' derates added (flow/views.tcl, flow/view_tables.py),
# but its arcs keep the other faults of write_timing_model that liberty.py
# mends in the strip's.
handoff-flat-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(STRIP)_$(corner).lib)
	-$(HANDOFF_MODEL_BASE) --netlist $(HANDOFF_PG_V) \
	  --partition-spef $(HANDOFF_PG_SPEF) --instances $(HANDOFF_COPIES) \
	  --out $(HANDOFF_SCRATCH)/model_check_flat --report $(HANDOFF)/reports/model_flat.rpt > /dev/null
	@grep -E '^(SS|TT|FF) +ports|^(PASS|FAIL)' $(HANDOFF)/reports/model_flat.rpt

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------
# pc_clk latency in flat timing, both levels by their netlists and
# parasitics, one corner a session
$(HANDOFF)/reports/pc_clk_%.rpt: $(HANDOFF_STAMP) sdc/$(STRIP).func.sdc flow/handoff/pc_clk.tcl scripts/flat_load.tcl
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)/pc_clk
	env FLAT_TOP=$(STRIP) FLAT_OUT=$(HANDOFF_SCRATCH)/pc_clk FLAT_CORNER=$(call handoff_upper,$*) \
	  FLAT_INSTANCES="$(HANDOFF_COPIES)" FLAT_NETLISTS="$(HANDOFF_NETLIST) $(HANDOFF_PG_V)" \
	  FLAT_TOP_SPEF=$(HANDOFF_SPEF) FLAT_BLOCK_SPEF=$(HANDOFF_PG_SPEF) FLAT_SDC=sdc/$(STRIP).func.sdc \
	  HANDOFF_REPORT=$@.new \
	  $(HANDOFF_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/pc_clk.tcl \
	  $(call handoff_log,$(HANDOFF_SCRATCH)/pc_clk/sta_$*.log)
	! grep "^FLAT error" $(HANDOFF_SCRATCH)/pc_clk/sta_$*.log
	grep -q "^FLAT done" $(HANDOFF_SCRATCH)/pc_clk/sta_$*.log
	mv $@.new $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	cd $(HANDOFF) && find . -type f ! -name MANIFEST ! -name '*.new' | sort | xargs md5sum > MANIFEST.new
	mv $@.new $@
	@cat $(HANDOFF)/reports/*_check.rpt | grep -E '^(PASS|FAIL)'

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each read-back check is run once on a deliberately bad input and must
# fail on it.
handoff-selftest: $(HANDOFF_VIEWS) $(HANDOFF_TABLES)
	HANDOFF=$(HANDOFF) SCRATCH=$(HANDOFF_SCRATCH)/selftest ARRIVALS=$(HANDOFF_SCRATCH)/arrivals \
	  SKELETON=$(HANDOFF_SCRATCH)/model_ss/$(STRIP)_ss.skeleton.lib \
	  ODB=$(HANDOFF_ODB) DEF=$(HANDOFF_DEF) NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) \
	  PG_DEF=$(HANDOFF_PG_DEF) PARTITION_LIB=$(HANDOFF_PG_LIB) PYTHON=$(PYTHON) OPENROAD=$(OPENROAD) \
	  scripts/handoff_selftest.sh

handoff-clean:
	rm -rf $(HANDOFF) $(HANDOFF_SCRATCH)
