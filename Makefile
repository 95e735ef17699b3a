# ============================================================================
# Makefile
# Build stages of fcu_partition and fcu_top
# ============================================================================

THREADS ?= 8

ROOT      := $(CURDIR)
KIT_DIR   := $(ROOT)/build/kit/asap7
PARTITION := build/fcu_partition
TOP       := build/fcu_top

export KIT_DIR

STAGE    := scripts/stage.sh
OPENROAD := openroad -no_init -exit -threads $(THREADS)
PYTHON   := $(or $(PYTHON_EXE),python3)

RTL        := $(sort $(wildcard rtl/*.sv))
FLOW_LIB   := flow/lib/kit.tcl flow/lib/common.tcl
SYNTH_LIB  := flow/lib/kit.tcl flow/lib/synth.tcl flow/lib/abc_delay.script scripts/synth_summary.py
SIGNOFF_SDC := /opt/signoff/sdc.tcl
KIT_STAMP  := build/kit/kit.sha256

PARTITION_VIEWS := $(PARTITION)/fcu_partition.lef $(PARTITION)/fcu_partition_ss.lib \
                   $(PARTITION)/fcu_partition_ff.lib

.PHONY: all check kit signoff handoff handoff-views abstract-top scan-shift flat-timing clock-hierarchy \
        synth-partition floorplan-partition pdn-partition place-partition abstract-partition \
        synth-top floorplan-top pdn-top place-top scan-top \
        scan-partition cts-partition route-partition final-partition eco-partition cts-top route-top eco-top finish-top final-top

all: abstract-partition final-top

# Checks run on every landing
check:
	THREADS=$(THREADS) scripts/ci_check.sh

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
kit:
	@$(STAGE) --stamp $(KIT_STAMP) --log build/kit/setup.log \
	    --output $(KIT_DIR)/lef/fakeram_256x64.lef \
	    --input flow/setup_kit.sh \
	    -- flow/setup_kit.sh $(KIT_DIR)

# ----------------------------------------------------------------------------
# Stage recipe
# ----------------------------------------------------------------------------
# $(call synth,LEVEL,DIR)
define synth
	@$(STAGE) --stamp $(2)/synth.sha256 --log $(2)/synth.log \
	    --output $(2)/synth.v --output $(2)/synth_stats.txt \
	    $(addprefix --input ,$(KIT_STAMP) $(RTL) $(SYNTH_LIB) flow/$(1)/setup.tcl designs/$(1).json) \
	    -- sh -c 'LEVEL=$(1) BUILD_DIR=$(ROOT)/$(2) yosys -c flow/lib/synth.tcl && \
	              $(PYTHON) scripts/synth_summary.py $(1) $(2)/synth_stat.json \
	                  $(2)/synth_stats.txt fakeram_256x64 fcu_partition'
	@head -8 $(2)/synth_stats.txt
endef

# $(call openroad,LEVEL,DIR,STAGE,OUTPUT,INPUTS)
define openroad
	@$(STAGE) --stamp $(2)/$(3).sha256 --log $(2)/$(3).log --output $(2)/$(4) \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/$(3).tcl \
	                         constraints/$(1).sdc $(SIGNOFF_SDC) $(5)) \
	    -- env LEVEL=$(1) BUILD_DIR=$(ROOT)/$(2) $(OPENROAD) flow/$(1)/$(3).tcl
endef

# $(call image,DIR)
define image
	@$(STAGE) --stamp $(1)/image.sha256 --log $(1)/image.log \
	    --output $(1)/reports/placed.png \
	    --input scripts/layout_image.py --input $(1)/reports/placed_boxes.txt \
	    -- $(PYTHON) scripts/layout_image.py $(1)/reports/placed_boxes.txt $(1)/reports/placed.png
endef

# ----------------------------------------------------------------------------
# fcu_partition
# ----------------------------------------------------------------------------
synth-partition: kit
	$(call synth,fcu_partition,$(PARTITION))

floorplan-partition: synth-partition
	$(call openroad,fcu_partition,$(PARTITION),floorplan,floorplan.odb,$(PARTITION)/synth.v)

pdn-partition: floorplan-partition
	$(call openroad,fcu_partition,$(PARTITION),pdn,pdn.odb,$(PARTITION)/floorplan.odb)

place-partition: pdn-partition
	$(call openroad,fcu_partition,$(PARTITION),place,placed.odb,$(PARTITION)/pdn.odb)
	$(call image,$(PARTITION))
	@cat $(PARTITION)/reports/place_utilisation.txt
	@head -4 $(PARTITION)/reports/place_timing.txt

scan-partition: place-partition
	$(call openroad,fcu_partition,$(PARTITION),scan,scan.odb,$(PARTITION)/placed.odb flow/lib/scan.tcl)
	@cat $(PARTITION)/reports/scan_summary.txt

cts-partition: scan-partition
	$(call openroad,fcu_partition,$(PARTITION),cts,cts.odb,$(PARTITION)/scan.odb flow/lib/backend.tcl)
	@cat $(PARTITION)/reports/cts_tree.txt
	@head -6 $(PARTITION)/reports/cts_timing.txt

# The database and DEF are written before extraction, which drops the
# router's patches.
route-partition: cts-partition
	@$(STAGE) --stamp $(PARTITION)/route.sha256 --log $(PARTITION)/route.log \
	    --output $(PARTITION)/final.odb --output $(PARTITION)/final.def \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/lib/backend.tcl flow/lib/route.tcl flow/fcu_partition/setup.tcl \
	                         flow/fcu_partition/route.tcl constraints/fcu_partition.sdc \
	                         $(SIGNOFF_SDC) $(PARTITION)/cts.odb) \
	    -- env LEVEL=fcu_partition BUILD_DIR=$(ROOT)/$(PARTITION) $(OPENROAD) flow/fcu_partition/route.tcl
	@cat $(PARTITION)/reports/route_summary.txt

# GDS from the routed DEF with the kit's cell layouts. The banks have no
# layout in the kit and stay empty cells.
STREAM_INPUTS := flow/lib/stream.py flow/lib/layout_picture.py

final-partition: route-partition
	@$(STAGE) --stamp $(PARTITION)/final.sha256 --log $(PARTITION)/final.log \
	    --output $(PARTITION)/final.gds --output $(PARTITION)/reports/routed.png \
	    $(addprefix --input ,$(KIT_STAMP) $(STREAM_INPUTS) $(PARTITION)/final.def) \
	    -- sh -c '$(PYTHON) flow/lib/stream.py --kit $(KIT_DIR) --def $(PARTITION)/final.def \
	                  --top fcu_partition --out $(PARTITION)/final.gds && \
	              $(PYTHON) flow/lib/layout_picture.py $(PARTITION)/final.gds \
	                  $(PARTITION)/reports/routed.png'

# The last clock slew misses are repaired on the routed database, the last
# setup misses by threshold swaps that move no wire, and the
# sign-off, the views and the top read the ECO's database and GDS.
eco-partition: final-partition
	@$(STAGE) --stamp $(PARTITION)/eco.sha256 --log $(PARTITION)/eco.log \
	    --output $(PARTITION)/eco.odb --output $(PARTITION)/eco.def --output $(PARTITION)/eco.spef \
	    --output $(PARTITION)/eco.gds --output $(PARTITION)/reports/eco.png \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/lib/backend.tcl flow/fcu_partition/setup.tcl \
	                         flow/fcu_partition/eco.tcl flow/fcu_partition/eco_reroute.tcl flow/fcu_partition/eco_slew.tcl \
	                         flow/lib/eco_vt.tcl flow/lib/eco_edits.tcl \
	                         constraints/fcu_partition.sdc $(SIGNOFF_SDC) \
	                         $(STREAM_INPUTS) $(PARTITION)/final.odb $(PARTITION)/final.spef) \
	    -- sh -c 'env LEVEL=fcu_partition BUILD_DIR=$(ROOT)/$(PARTITION) $(OPENROAD) flow/fcu_partition/eco.tcl && \
	              env LEVEL=fcu_partition BUILD_DIR=$(ROOT)/$(PARTITION) $(OPENROAD) flow/fcu_partition/eco_slew.tcl && \
	              env LEVEL=fcu_partition BUILD_DIR=$(ROOT)/$(PARTITION) $(OPENROAD) flow/lib/eco_vt.tcl && \
	              $(PYTHON) flow/lib/stream.py --kit $(KIT_DIR) --def $(PARTITION)/eco.def \
	                  --top fcu_partition --out $(PARTITION)/eco.gds && \
	              $(PYTHON) flow/lib/layout_picture.py $(PARTITION)/eco.gds $(PARTITION)/reports/eco.png'
	@cat $(PARTITION)/reports/eco_summary.txt $(PARTITION)/reports/eco_slew_summary.txt $(PARTITION)/reports/eco_vt_summary.txt

# Views for the top from the ECO's database, one corner a session. The
# slow and fast views also replace the ones that the top's stages read.
ABSTRACT := $(PARTITION)/abstract
ABSTRACT_VIEWS := $(ABSTRACT)/fcu_partition.lef $(ABSTRACT)/fcu_partition_slow.lib \
                  $(ABSTRACT)/fcu_partition_fast.lib $(ABSTRACT)/fcu_partition_typical.lib

abstract-partition: eco-partition
	@$(STAGE) --stamp $(PARTITION)/abstract.sha256 --log $(PARTITION)/abstract.log \
	    $(addprefix --output ,$(ABSTRACT_VIEWS) $(ABSTRACT)/fcu_partition_slow.spef $(PARTITION_VIEWS)) \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/fcu_partition/setup.tcl \
	                         flow/fcu_partition/abstract.tcl constraints/fcu_partition.sdc \
	                         $(SIGNOFF_SDC) $(PARTITION)/eco.odb) \
	    -- sh -c 'for corner in slow fast typical; do \
	                  env LEVEL=fcu_partition BUILD_DIR=$(ROOT)/$(PARTITION) VIEW_CORNER=$$corner \
	                      $(OPENROAD) flow/fcu_partition/abstract.tcl || exit 1; \
	              done && \
	              cp $(ABSTRACT)/fcu_partition.lef $(PARTITION)/fcu_partition.lef && \
	              cp $(ABSTRACT)/fcu_partition_slow.lib $(PARTITION)/fcu_partition_ss.lib && \
	              cp $(ABSTRACT)/fcu_partition_fast.lib $(PARTITION)/fcu_partition_ff.lib'

# ----------------------------------------------------------------------------
# fcu_top
# ----------------------------------------------------------------------------
synth-top: kit
	$(call synth,fcu_top,$(TOP))

floorplan-top: synth-top abstract-partition
	$(call openroad,fcu_top,$(TOP),floorplan,floorplan.odb,$(TOP)/synth.v $(PARTITION_VIEWS))

pdn-top: floorplan-top
	$(call openroad,fcu_top,$(TOP),pdn,pdn.odb,$(TOP)/floorplan.odb $(PARTITION_VIEWS))

place-top: pdn-top
	$(call openroad,fcu_top,$(TOP),place,placed.odb,$(TOP)/pdn.odb $(PARTITION_VIEWS))
	$(call image,$(TOP))
	@cat $(TOP)/reports/place_utilisation.txt
	@head -4 $(TOP)/reports/place_timing.txt

scan-top: place-top
	$(call openroad,fcu_top,$(TOP),scan,scan.odb,$(TOP)/placed.odb $(PARTITION_VIEWS) flow/lib/scan.tcl)
	@cat $(TOP)/reports/scan_summary.txt
	@head -4 $(TOP)/reports/scan_timing.txt

cts-top: scan-top
	$(call openroad,fcu_top,$(TOP),cts,cts.odb,$(TOP)/scan.odb $(PARTITION_VIEWS) flow/lib/backend.tcl flow/lib/hardened.tcl)
	@cat $(TOP)/reports/cts_tree.txt
	@head -6 $(TOP)/reports/cts_timing.txt

route-top: cts-top
	@$(STAGE) --stamp $(TOP)/route.sha256 --log $(TOP)/route.log \
	    --output $(TOP)/final.odb --output $(TOP)/final.def --output $(TOP)/final.spef \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/lib/backend.tcl flow/lib/hardened.tcl flow/lib/route.tcl flow/fcu_top/setup.tcl \
	                         flow/fcu_top/route.tcl constraints/fcu_top.sdc $(SIGNOFF_SDC) \
	                         $(PARTITION_VIEWS) $(TOP)/cts.odb) \
	    -- env LEVEL=fcu_top BUILD_DIR=$(ROOT)/$(TOP) $(OPENROAD) flow/fcu_top/route.tcl
	@cat $(TOP)/reports/route_summary.txt

# Setup, hold and slew are repaired once more on the routed database, with
# extracted parasitics, and the layout is routed again where cells changed.
# The ECO exits with code 3 when a net's routed wire stops repair, and is
# started again with that net's wire removed.
# $(call eco_attempts,LEVEL,DIR)
eco_attempts = rm -f $(2)/reports/eco_route_retry.txt; \
	for attempt in 1 2 3 4 5; do \
	    env LEVEL=$(1) BUILD_DIR=$(ROOT)/$(2) $(OPENROAD) flow/$(1)/eco.tcl; status=$$?; \
	    [ $$status -eq 3 ] || break; \
	done; [ $$status -eq 0 ]
eco-top: route-top
	@$(STAGE) --stamp $(TOP)/eco.sha256 --log $(TOP)/eco.log \
	    --output $(TOP)/eco.odb --output $(TOP)/eco.def --output $(TOP)/eco.spef \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/lib/backend.tcl flow/lib/hardened.tcl flow/fcu_top/setup.tcl \
	                         flow/fcu_top/eco.tcl flow/fcu_top/eco_clock.tcl flow/lib/eco_edits.tcl \
	                         flow/lib/eco_swaps.tcl flow/fcu_top/eco_vt.tcl \
	                         constraints/fcu_top.sdc $(SIGNOFF_SDC) \
	                         $(PARTITION_VIEWS) $(ABSTRACT)/fcu_partition_typical.lib $(TOP)/final.odb $(TOP)/final.spef) \
	    -- sh -c '$(call eco_attempts,fcu_top,$(TOP)) && \
	              env LEVEL=fcu_top BUILD_DIR=$(ROOT)/$(TOP) $(OPENROAD) flow/fcu_top/eco_vt.tcl'
	@cat $(TOP)/reports/eco_summary.txt $(TOP)/reports/eco_vt_summary.txt

# The last slew and shift hold misses of the routed top are mended on the
# ECO's database, in two rounds of a session each, and the result is
# written beside it. Extraction drops the router's patches, so each round
# saves its database before it extracts.
# $(call finish,LEVEL,START_DIR,DIR,INPUTS)
define finish
	@$(STAGE) --stamp $(3)/finish.sha256 --log $(3)/finish.log \
	    --output $(3)/eco.odb --output $(3)/eco.def --output $(3)/eco.spef \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/lib/backend.tcl flow/lib/hardened.tcl flow/lib/eco_edits.tcl \
	                         flow/$(1)/setup.tcl flow/$(1)/finish.tcl flow/fcu_top/finish.tcl $(4) \
	                         constraints/$(1).sdc $(SIGNOFF_SDC) $(2)/eco.odb $(2)/eco.spef) \
	    -- sh -c 'for round in 1 2 $(5); do \
	                  env LEVEL=$(1) BUILD_DIR=$(ROOT)/$(3) FINISH_START_DIR=$(ROOT)/$(2) FINISH_ROUND=$$round \
	                      $(OPENROAD) flow/$(1)/finish.tcl || exit 1; \
	              done'
	@cat $(3)/reports/finish_summary.txt
endef

TOP_FINISH := build/fcu_top_finish

finish-top: eco-top
	$(call finish,fcu_top,$(TOP),$(TOP_FINISH),$(PARTITION_VIEWS))

# The partitions' layout comes from their own GDS, read over the abstract.
final-top: finish-top eco-partition
	@$(STAGE) --stamp $(TOP_FINISH)/final.sha256 --log $(TOP_FINISH)/final.log \
	    --output $(TOP_FINISH)/final.gds --output $(TOP_FINISH)/reports/routed.png \
	    $(addprefix --input ,$(KIT_STAMP) $(STREAM_INPUTS) $(TOP_FINISH)/eco.def \
	                         $(ABSTRACT)/fcu_partition.lef $(PARTITION)/eco.gds) \
	    -- sh -c '$(PYTHON) flow/lib/stream.py --kit $(KIT_DIR) --def $(TOP_FINISH)/eco.def \
	                  --lef $(ABSTRACT)/fcu_partition.lef --gds $(PARTITION)/eco.gds \
	                  --top fcu_top --out $(TOP_FINISH)/final.gds && \
	              $(PYTHON) flow/lib/layout_picture.py $(TOP_FINISH)/final.gds $(TOP_FINISH)/reports/routed.png'

# Views of the top for the chip from the finished database, one corner a
# session, with the partition's views for its instances
TOP_ABSTRACT := $(TOP_FINISH)/abstract

# $(call abstract_top,LEVEL,DIR,INPUTS)
define abstract_top
	@$(STAGE) --stamp $(2)/abstract.sha256 --log $(2)/abstract.log \
	    $(addprefix --output $(2)/abstract/,fcu_top.lef fcu_top_slow.lib fcu_top_fast.lib) \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/abstract.tcl \
	                         constraints/$(1).sdc $(SIGNOFF_SDC) $(3) \
	                         $(2)/eco.odb $(2)/eco.spef) \
	    -- sh -c 'for corner in slow fast; do \
	                  env LEVEL=$(1) BUILD_DIR=$(ROOT)/$(2) VIEW_CORNER=$$corner \
	                      $(OPENROAD) flow/$(1)/abstract.tcl || exit 1; \
	              done'
endef

abstract-top: final-top abstract-partition
	$(call abstract_top,fcu_top,$(TOP_FINISH),$(PARTITION_VIEWS))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Both products deliver files named after the modules, fcu_partition and
# fcu_top, from their own flow levels. The sources of each level are named
# after its flow level: database folder, GDS, folder of the abstract views,
# SPEF, further inputs of its SDC stage, and an ECO's own constraints.
HANDOFF := build/handoff
RUN     ?=

HANDOFF_DB_fcu_partition       := $(PARTITION)
HANDOFF_GDS_fcu_partition      := $(PARTITION)/eco.gds
HANDOFF_ABSTRACT_fcu_partition := $(ABSTRACT)
HANDOFF_SPEF_fcu_partition     := $(ABSTRACT)/fcu_partition_slow.spef
HANDOFF_INPUTS_fcu_partition   :=
HANDOFF_SDC_fcu_partition      :=

HANDOFF_DB_fcu_top       := $(TOP_FINISH)
HANDOFF_GDS_fcu_top      := $(TOP_FINISH)/final.gds
HANDOFF_ABSTRACT_fcu_top := $(TOP_ABSTRACT)
HANDOFF_SPEF_fcu_top     := $(TOP_FINISH)/eco.spef
HANDOFF_INPUTS_fcu_top   := $(PARTITION_VIEWS)
HANDOFF_SDC_fcu_top      :=

# $(call handoff_netlist,FOLDER,MODULE,LEVEL,DIR,INPUTS,EXTRA_SDC)
# Verilog and one SDC for each mode, from the ECO's database, with an ECO's
# own constraints appended
define handoff_netlist
	@$(STAGE) --stamp $(1)/$(2)/netlist.sha256 --log $(1)/$(2)/netlist.log \
	    --output $(1)/$(2)/$(2).v \
	    --input flow/lib/write_netlist.tcl --input $(4)/eco.odb \
	    -- env NETLIST_ODB=$(4)/eco.odb NETLIST_OUT=$(1)/$(2)/$(2).v \
	           $(OPENROAD) flow/lib/write_netlist.tcl
	@$(STAGE) --stamp $(1)/$(2)/sdc.sha256 --log $(1)/$(2)/sdc.log \
	    --output $(1)/$(2)/$(2)_func.sdc --output $(1)/$(2)/$(2)_shift.sdc \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/$(3)/setup.tcl flow/lib/write_mode_sdc.tcl \
	                         constraints/$(3).sdc $(SIGNOFF_SDC) $(4)/eco.odb $(4)/eco.spef $(5) $(6)) \
	    -- sh -c 'for mode in func shift; do \
	                  env LEVEL=$(3) BUILD_DIR=$(ROOT)/$(4) SDC_MODE=$$mode \
	                      SDC_OUT=$(ROOT)/$(1)/$(2)/$(2)_$$mode.sdc \
	                      $(OPENROAD) flow/lib/write_mode_sdc.tcl || exit 1; \
	                  for extra in $(6); do \
	                      printf "\n# Appended from %s\n" $$extra >> $(1)/$(2)/$(2)_$$mode.sdc; \
	                      grep -v -e "^#" -e "^$$" $$extra >> $(1)/$(2)/$(2)_$$mode.sdc; \
	                  done; \
	              done'
endef

# $(call handoff_copy,FOLDER,MODULE,GDS,LEF,SLOW,FAST,SPEF)
# The flow extracts with the kit's one set of rules, so one SPEF serves
# both timing corners. The partition's comes from its abstract stage:
# eco.spef is written before the slew ECO swaps drivers to LVT, and names
# the swapped cells' RVT masters (wires unchanged).
define handoff_copy
	@$(STAGE) --stamp $(1)/$(2)/copy.sha256 --log $(1)/$(2)/copy.log \
	    $(addprefix --output $(1)/$(2)/$(2),.gds .lef _ss.lib _ff.lib .spef) \
	    $(addprefix --input ,$(3) $(4) $(5) $(6) $(7)) \
	    -- sh -c 'cp $(3) $(1)/$(2)/$(2).gds && cp $(4) $(1)/$(2)/$(2).lef && \
	              cp $(5) $(1)/$(2)/$(2)_ss.lib && cp $(6) $(1)/$(2)/$(2)_ff.lib && \
	              cp $(7) $(1)/$(2)/$(2).spef'
endef

# $(call handoff_level,FOLDER,MODULE,LEVEL)
define handoff_level
	$(call handoff_netlist,$(1),$(2),$(3),$(HANDOFF_DB_$(3)),$(HANDOFF_INPUTS_$(3)),$(HANDOFF_SDC_$(3)))
	$(call handoff_copy,$(1),$(2),$(HANDOFF_GDS_$(3)),$(HANDOFF_ABSTRACT_$(3))/$(2).lef,$(HANDOFF_ABSTRACT_$(3))/$(2)_slow.lib,$(HANDOFF_ABSTRACT_$(3))/$(2)_fast.lib,$(HANDOFF_SPEF_$(3)))
endef

# $(call handoff_files,FOLDER)
handoff_files = $(foreach base,$(1)/fcu_partition/fcu_partition $(1)/fcu_top/fcu_top,$(addprefix $(base),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc))

# $(call handoff_views,FOLDER,PRODUCT,PARTITION_LEVEL,TOP_LEVEL)
# Every view of both levels, the Vt census, the read-back of each file by
# the tool that consumes it, and the manifest
define handoff_views
	@mkdir -p $(1)/fcu_partition $(1)/fcu_top
	$(call handoff_level,$(1),fcu_partition,$(3))
	$(call handoff_level,$(1),fcu_top,$(4))
	@$(STAGE) --stamp $(1)/vt_census.sha256 --log $(1)/vt_census.txt \
	    --output $(1)/vt_census.txt \
	    $(addprefix --input ,scripts/vt_census.py scripts/levels.py $(filter %.v %.gds,$(call handoff_files,$(1)))) \
	    -- sh -c '$(PYTHON) scripts/vt_census.py --level $(3) \
	                  --netlist $(1)/fcu_partition/fcu_partition.v --gds $(1)/fcu_partition/fcu_partition.gds && \
	              $(PYTHON) scripts/vt_census.py --level $(4) --block fcu_partition \
	                  --netlist $(1)/fcu_top/fcu_top.v --gds $(1)/fcu_top/fcu_top.gds'
	@cat $(1)/vt_census.txt
	@$(STAGE) --stamp $(1)/readback.sha256 --log $(1)/readback.log \
	    --output $(1)/readback.log \
	    $(addprefix --input ,$(KIT_STAMP) scripts/handoff_readback.sh scripts/handoff_readback.tcl $(call handoff_files,$(1))) \
	    -- env KIT_DIR=$(KIT_DIR) PYTHON=$(PYTHON) scripts/handoff_readback.sh $(1)
	@grep '^readback' $(1)/readback.log
	$(PYTHON) scripts/handoff_manifest.py --product $(2) --handoff $(1) --run '$(RUN)' --out $(1)/handoff.rst
endef

# The six-partition unit, with the finished top
handoff: all abstract-top
	$(call handoff_views,$(HANDOFF),fcu,fcu_partition,fcu_top)

# The same from the databases as they stand, without rebuilding them
handoff-views:
	$(call abstract_top,fcu_top,$(TOP_FINISH),$(PARTITION_VIEWS))
	$(call handoff_views,$(HANDOFF),fcu,fcu_partition,fcu_top)

# ----------------------------------------------------------------------------
# Checks on the finished layout, and sign-off
# ----------------------------------------------------------------------------
scan-shift: all
	scripts/scan_shift.sh fcu_partition
	scripts/scan_shift.sh fcu_top

flat-timing: all
	scripts/flat_timing.sh

clock-hierarchy: all
	scripts/clock_hierarchy.sh

# Both levels from a clean checkout, the sign-off command on each, and the
# project's own checks
signoff: handoff
	THREADS=$(THREADS) scripts/signoff_all.sh

# ============================================================================
# Eight-partition unit
# ============================================================================
# The partition module and its stages are the six-partition unit's, read
# through the derivative's own settings, outline and clock tree.
P8 := build/fcu8_partition
T8 := build/fcu8_top
P8_BASE = flow/fcu_partition/$(1).tcl

P8_VIEWS := $(P8)/fcu_partition.lef $(P8)/fcu_partition_ss.lib $(P8)/fcu_partition_ff.lib

.PHONY: fcu8 fcu8-partition signoff-fcu8 handoff-fcu8 \
        synth-fcu8-partition floorplan-fcu8-partition pdn-fcu8-partition place-fcu8-partition \
        scan-fcu8-partition cts-fcu8-partition route-fcu8-partition final-fcu8-partition \
        eco-fcu8-partition abstract-fcu8-partition

fcu8-partition: abstract-fcu8-partition

synth-fcu8-partition: kit
	$(call synth,fcu8_partition,$(P8))

floorplan-fcu8-partition: synth-fcu8-partition
	$(call openroad,fcu8_partition,$(P8),floorplan,floorplan.odb,$(P8)/synth.v $(call P8_BASE,floorplan) flow/fcu_partition/setup.tcl)

pdn-fcu8-partition: floorplan-fcu8-partition
	$(call openroad,fcu8_partition,$(P8),pdn,pdn.odb,$(P8)/floorplan.odb $(call P8_BASE,pdn) flow/fcu_partition/setup.tcl)

place-fcu8-partition: pdn-fcu8-partition
	$(call openroad,fcu8_partition,$(P8),place,placed.odb,$(P8)/pdn.odb $(call P8_BASE,place) flow/fcu_partition/setup.tcl)
	$(call image,$(P8))
	@cat $(P8)/reports/place_utilisation.txt
	@head -4 $(P8)/reports/place_timing.txt

scan-fcu8-partition: place-fcu8-partition
	$(call openroad,fcu8_partition,$(P8),scan,scan.odb,$(P8)/placed.odb $(call P8_BASE,scan) flow/fcu_partition/setup.tcl flow/lib/scan.tcl)
	@cat $(P8)/reports/scan_summary.txt

cts-fcu8-partition: scan-fcu8-partition
	$(call openroad,fcu8_partition,$(P8),cts,cts.odb,$(P8)/scan.odb flow/fcu_partition/setup.tcl flow/lib/backend.tcl)
	@cat $(P8)/reports/cts_tree.txt
	@head -6 $(P8)/reports/cts_timing.txt

route-fcu8-partition: cts-fcu8-partition
	@$(STAGE) --stamp $(P8)/route.sha256 --log $(P8)/route.log \
	    --output $(P8)/final.odb --output $(P8)/final.def \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/lib/backend.tcl flow/lib/route.tcl \
	                         flow/fcu_partition/setup.tcl flow/fcu8_partition/setup.tcl \
	                         $(call P8_BASE,route) flow/fcu8_partition/route.tcl constraints/fcu8_partition.sdc \
	                         $(SIGNOFF_SDC) $(P8)/cts.odb) \
	    -- env LEVEL=fcu8_partition BUILD_DIR=$(ROOT)/$(P8) $(OPENROAD) flow/fcu8_partition/route.tcl
	@cat $(P8)/reports/route_summary.txt

final-fcu8-partition: route-fcu8-partition
	@$(STAGE) --stamp $(P8)/final.sha256 --log $(P8)/final.log \
	    --output $(P8)/final.gds --output $(P8)/reports/routed.png \
	    $(addprefix --input ,$(KIT_STAMP) $(STREAM_INPUTS) $(P8)/final.def) \
	    -- sh -c '$(PYTHON) flow/lib/stream.py --kit $(KIT_DIR) --def $(P8)/final.def \
	                  --top fcu_partition --out $(P8)/final.gds && \
	              $(PYTHON) flow/lib/layout_picture.py $(P8)/final.gds $(P8)/reports/routed.png'

P8_ECO_SCRIPTS := eco eco_slew eco_reroute
eco-fcu8-partition: final-fcu8-partition
	@$(STAGE) --stamp $(P8)/eco.sha256 --log $(P8)/eco.log \
	    --output $(P8)/eco.odb --output $(P8)/eco.def --output $(P8)/eco.spef \
	    --output $(P8)/eco.gds --output $(P8)/reports/eco.png \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/lib/backend.tcl \
	                         flow/fcu_partition/setup.tcl flow/fcu8_partition/setup.tcl \
	                         $(foreach s,$(P8_ECO_SCRIPTS),flow/fcu_partition/$(s).tcl flow/fcu8_partition/$(s).tcl) \
	                         flow/fcu8_partition/eco_skew.tcl flow/lib/eco_vt.tcl flow/lib/eco_edits.tcl \
	                         constraints/fcu8_partition.sdc $(SIGNOFF_SDC) \
	                         $(STREAM_INPUTS) $(P8)/final.odb $(P8)/final.spef) \
	    -- sh -c 'env LEVEL=fcu8_partition BUILD_DIR=$(ROOT)/$(P8) $(OPENROAD) flow/fcu8_partition/eco.tcl && \
	              env LEVEL=fcu8_partition BUILD_DIR=$(ROOT)/$(P8) $(OPENROAD) flow/fcu8_partition/eco_slew.tcl && \
	              env LEVEL=fcu8_partition BUILD_DIR=$(ROOT)/$(P8) $(OPENROAD) flow/fcu8_partition/eco_skew.tcl && \
	              env LEVEL=fcu8_partition BUILD_DIR=$(ROOT)/$(P8) $(OPENROAD) flow/lib/eco_vt.tcl && \
	              $(PYTHON) flow/lib/stream.py --kit $(KIT_DIR) --def $(P8)/eco.def \
	                  --top fcu_partition --out $(P8)/eco.gds && \
	              $(PYTHON) flow/lib/layout_picture.py $(P8)/eco.gds $(P8)/reports/eco.png'
	@cat $(P8)/reports/eco_summary.txt $(P8)/reports/eco_slew_summary.txt $(P8)/reports/eco_skew_summary.txt \
	     $(P8)/reports/eco_vt_summary.txt

P8_ABSTRACT := $(P8)/abstract
P8_ABSTRACT_VIEWS := $(P8_ABSTRACT)/fcu_partition.lef $(P8_ABSTRACT)/fcu_partition_slow.lib \
                     $(P8_ABSTRACT)/fcu_partition_fast.lib $(P8_ABSTRACT)/fcu_partition_typical.lib

abstract-fcu8-partition: eco-fcu8-partition
	@$(STAGE) --stamp $(P8)/abstract.sha256 --log $(P8)/abstract.log \
	    $(addprefix --output ,$(P8_ABSTRACT_VIEWS) $(P8_ABSTRACT)/fcu_partition_slow.spef $(P8_VIEWS)) \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/fcu_partition/setup.tcl flow/fcu8_partition/setup.tcl \
	                         flow/fcu8_partition/abstract.tcl constraints/fcu8_partition.sdc \
	                         $(SIGNOFF_SDC) $(P8)/eco.odb) \
	    -- sh -c 'for corner in slow fast typical; do \
	                  env LEVEL=fcu8_partition BUILD_DIR=$(ROOT)/$(P8) VIEW_CORNER=$$corner VIEW_ODB=$(ROOT)/$(P8)/eco.odb \
	                      $(OPENROAD) flow/fcu8_partition/abstract.tcl || exit 1; \
	              done && \
	              cp $(P8_ABSTRACT)/fcu_partition.lef $(P8)/fcu_partition.lef && \
	              cp $(P8_ABSTRACT)/fcu_partition_slow.lib $(P8)/fcu_partition_ss.lib && \
	              cp $(P8_ABSTRACT)/fcu_partition_fast.lib $(P8)/fcu_partition_ff.lib'

# ----------------------------------------------------------------------------
# fcu8_top
# ----------------------------------------------------------------------------
T8_BASE = flow/fcu_top/$(1).tcl
T8_COMMON := flow/fcu_top/setup.tcl $(P8_VIEWS)

.PHONY: finish-fcu8-top synth-fcu8-top floorplan-fcu8-top pdn-fcu8-top place-fcu8-top scan-fcu8-top cts-fcu8-top \
        route-fcu8-top eco-fcu8-top final-fcu8-top abstract-fcu8-top fcu8-clock-trial

synth-fcu8-top: kit
	$(call synth,fcu8_top,$(T8))

floorplan-fcu8-top: synth-fcu8-top abstract-fcu8-partition
	$(call openroad,fcu8_top,$(T8),floorplan,floorplan.odb,$(T8)/synth.v $(call T8_BASE,floorplan) $(T8_COMMON))

pdn-fcu8-top: floorplan-fcu8-top
	$(call openroad,fcu8_top,$(T8),pdn,pdn.odb,$(T8)/floorplan.odb $(call T8_BASE,pdn) $(T8_COMMON))

place-fcu8-top: pdn-fcu8-top
	$(call openroad,fcu8_top,$(T8),place,placed.odb,$(T8)/pdn.odb $(call T8_BASE,place) $(T8_COMMON))
	$(call image,$(T8))
	@cat $(T8)/reports/place_utilisation.txt
	@head -4 $(T8)/reports/place_timing.txt

scan-fcu8-top: place-fcu8-top
	$(call openroad,fcu8_top,$(T8),scan,scan.odb,$(T8)/placed.odb $(call T8_BASE,scan) $(T8_COMMON) flow/lib/scan.tcl)
	@cat $(T8)/reports/scan_summary.txt
	@head -4 $(T8)/reports/scan_timing.txt

cts-fcu8-top: scan-fcu8-top
	$(call openroad,fcu8_top,$(T8),cts,cts.odb,$(T8)/scan.odb $(T8_COMMON) flow/lib/backend.tcl flow/lib/hardened.tcl flow/fcu8_top/trunk_route.tcl)
	@cat $(T8)/reports/cts_tree.txt
	@head -6 $(T8)/reports/cts_timing.txt

route-fcu8-top: cts-fcu8-top
	@$(STAGE) --stamp $(T8)/route.sha256 --log $(T8)/route.log \
	    --output $(T8)/final.odb --output $(T8)/final.def --output $(T8)/final.spef \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/lib/backend.tcl flow/lib/hardened.tcl flow/lib/route.tcl \
	                         flow/fcu8_top/setup.tcl flow/fcu8_top/route.tcl $(call T8_BASE,route) $(T8_COMMON) \
	                         constraints/fcu8_top.sdc $(SIGNOFF_SDC) $(T8)/cts.odb) \
	    -- env LEVEL=fcu8_top BUILD_DIR=$(ROOT)/$(T8) $(OPENROAD) flow/fcu8_top/route.tcl
	@cat $(T8)/reports/route_summary.txt

eco-fcu8-top: route-fcu8-top
	@$(STAGE) --stamp $(T8)/eco.sha256 --log $(T8)/eco.log \
	    --output $(T8)/eco.odb --output $(T8)/eco.def --output $(T8)/eco.spef \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/lib/backend.tcl flow/lib/hardened.tcl \
	                         flow/fcu8_top/setup.tcl flow/fcu8_top/eco.tcl $(call T8_BASE,eco) flow/fcu_top/eco_clock.tcl \
	                         flow/lib/eco_edits.tcl flow/lib/eco_swaps.tcl flow/fcu_top/eco_vt.tcl $(T8_COMMON) \
	                         constraints/fcu8_top.sdc $(SIGNOFF_SDC) \
	                         $(P8_ABSTRACT)/fcu_partition_typical.lib $(T8)/final.odb $(T8)/final.spef) \
	    -- sh -c '$(call eco_attempts,fcu8_top,$(T8)) && \
	              env LEVEL=fcu8_top BUILD_DIR=$(ROOT)/$(T8) $(OPENROAD) flow/fcu_top/eco_vt.tcl'
	@cat $(T8)/reports/eco_summary.txt $(T8)/reports/eco_vt_summary.txt

# The last slew and shift hold misses of the routed top are mended on the
# ECO's database, and the result is written beside it. Round 3 runs three
# times, a session each: when it routes long nets again ahead of its mends,
# the mends that follow in the same session find no clock pin or load over
# its limit, since the timer no longer holds the round's parasitics (run
# T72: setup -19.6 ps at SS after one session), so the second session reads
# the first one's extraction and makes them. A clock pin mend of the second
# session can load the net ahead of the leaf, where the core lockup latch
# hangs: in run T80 it left the latch's clock pin at 72.6 ps of slew at TT
# (60 allowed), and the third session reads the second one's extraction and
# mends that pin (run T81).
T8F := build/fcu8_top_finish

finish-fcu8-top: eco-fcu8-top
	$(call finish,fcu8_top,$(T8),$(T8F),$(T8_COMMON) flow/fcu8_top/finish_trunk.tcl flow/fcu8_top/trunk_keep_out.tcl flow/lib/eco_swaps.tcl,3 3 3)

final-fcu8-top: finish-fcu8-top eco-fcu8-partition
	@$(STAGE) --stamp $(T8F)/final.sha256 --log $(T8F)/final.log \
	    --output $(T8F)/final.gds --output $(T8F)/reports/routed.png \
	    $(addprefix --input ,$(KIT_STAMP) $(STREAM_INPUTS) $(T8F)/eco.def \
	                         $(P8_ABSTRACT)/fcu_partition.lef $(P8)/eco.gds) \
	    -- sh -c '$(PYTHON) flow/lib/stream.py --kit $(KIT_DIR) --def $(T8F)/eco.def \
	                  --lef $(P8_ABSTRACT)/fcu_partition.lef --gds $(P8)/eco.gds \
	                  --top fcu_top --out $(T8F)/final.gds && \
	              $(PYTHON) flow/lib/layout_picture.py $(T8F)/final.gds $(T8F)/reports/routed.png'

fcu8: abstract-fcu8-partition final-fcu8-top

# Views of the top for the chip from its ECO's database, one corner a
# session, with the derivative's partition views for its instances
abstract-fcu8-top: finish-fcu8-top abstract-fcu8-partition
	$(call abstract_top,fcu8_top,$(T8F),$(T8_COMMON) flow/fcu_top/abstract.tcl)

# ----------------------------------------------------------------------------
# fcu8 hand-off
# ----------------------------------------------------------------------------
# The same files as release 1.x under the same names, in their own folder.
# The derivative has no repeater ECO, so the partition delivers its ECO
# database and the top its finished one, each with its own SDC alone.
HANDOFF8 := build/handoff8

.PHONY: handoff-fcu8-views

HANDOFF_DB_fcu8_partition       := $(P8)
HANDOFF_GDS_fcu8_partition      := $(P8)/eco.gds
HANDOFF_ABSTRACT_fcu8_partition := $(P8_ABSTRACT)
HANDOFF_SPEF_fcu8_partition     := $(P8_ABSTRACT)/fcu_partition_slow.spef
HANDOFF_INPUTS_fcu8_partition   := flow/fcu_partition/setup.tcl
HANDOFF_SDC_fcu8_partition      :=

HANDOFF_DB_fcu8_top       := $(T8F)
HANDOFF_GDS_fcu8_top      := $(T8F)/final.gds
HANDOFF_ABSTRACT_fcu8_top := $(T8F)/abstract
HANDOFF_SPEF_fcu8_top     := $(T8F)/eco.spef
HANDOFF_INPUTS_fcu8_top   := $(T8_COMMON)
HANDOFF_SDC_fcu8_top      :=

handoff-fcu8: fcu8 abstract-fcu8-top
	$(call handoff_views,$(HANDOFF8),fcu8,fcu8_partition,fcu8_top)

# The same from the databases as they stand, without rebuilding them
handoff-fcu8-views:
	$(call abstract_top,fcu8_top,$(T8F),$(T8_COMMON) flow/fcu_top/abstract.tcl)
	$(call handoff_views,$(HANDOFF8),fcu8,fcu8_partition,fcu8_top)

# Top clock trial on views of the partition's tree stage, with placement
# estimates, before either floorplan is fixed
T8_TRIAL := build/fcu8_trial
fcu8-clock-trial: cts-fcu8-partition synth-fcu8-top
	@mkdir -p $(T8_TRIAL)/views $(T8_TRIAL)/top
	@$(STAGE) --stamp $(T8_TRIAL)/views.sha256 --log $(T8_TRIAL)/views.log \
	    $(addprefix --output $(T8_TRIAL)/views/,fcu_partition.lef fcu_partition_ss.lib fcu_partition_ff.lib) \
	    $(addprefix --input ,$(KIT_STAMP) $(FLOW_LIB) flow/fcu_partition/setup.tcl flow/fcu8_partition/setup.tcl \
	                         flow/fcu8_partition/abstract.tcl constraints/fcu8_partition.sdc $(SIGNOFF_SDC) $(P8)/cts.odb) \
	    -- sh -c 'for corner in slow fast; do \
	                  env LEVEL=fcu8_partition BUILD_DIR=$(ROOT)/$(T8_TRIAL)/views VIEW_CORNER=$$corner VIEW_ODB=$(ROOT)/$(P8)/cts.odb \
	                      $(OPENROAD) flow/fcu8_partition/abstract.tcl || exit 1; \
	              done && \
	              cp $(T8_TRIAL)/views/abstract/fcu_partition.lef $(T8_TRIAL)/views/fcu_partition.lef && \
	              cp $(T8_TRIAL)/views/abstract/fcu_partition_slow.lib $(T8_TRIAL)/views/fcu_partition_ss.lib && \
	              cp $(T8_TRIAL)/views/abstract/fcu_partition_fast.lib $(T8_TRIAL)/views/fcu_partition_ff.lib'
	@cp $(T8)/synth.v $(T8_TRIAL)/top/synth.v
	@for stage in floorplan pdn place scan cts; do \
	    env LEVEL=fcu8_top BUILD_DIR=$(ROOT)/$(T8_TRIAL)/top PARTITION_VIEW_DIR=$(ROOT)/$(T8_TRIAL)/views \
	        $(OPENROAD) flow/fcu8_top/$$stage.tcl > $(T8_TRIAL)/top/$$stage.log 2>&1 || \
	        { echo "fcu8 clock trial: $$stage failed, log in $(T8_TRIAL)/top/$$stage.log"; exit 1; }; \
	done
	@cat $(T8_TRIAL)/top/reports/cts_tree.txt

# Both levels of the eight-partition unit from a clean checkout, the
# sign-off command on each, and the project's own checks
signoff-fcu8: handoff-fcu8
	THREADS=$(THREADS) scripts/signoff_all.sh fcu8
