# make views-codec     menard_codec abstract and timing models for the top (build/menard_codec/handoff)
# make views-top       menard_top abstract and timing models for the chip (build/menard_top/handoff)
# make synth-top       synthesize menard_top, partitions as black boxes (build/menard_top/1_synth.v)
# make floorplan-top   partitions, strips, pins, power grid and bump plan (2_floorplan.odb)
# make place-top       port buffers, placement and timing at SS (3_place.odb)
# make check-top       hold the placed top to its floorplan targets

TOP := menard_top
# The top's stages run at fixed thread counts, so that a rerun gives the
# same database: placement, clock tree and routing at five, beside the
# partition's routing at ten, and the final stage at twelve, once the
# partition is final. The top's sign-off runs at eight jobs: its own
# processes reached 26 GB and its IR solve 16 GB.
TOP_EARLY_THREADS := 5
TOP_LAYOUT_THREADS := 12
TOP_SIGNOFF_THREADS := 8
TOP_DIR := $(BUILD)/$(TOP)
TOP_SDC ?= constraints/$(TOP).func.sdc
TOP_JSON := designs/$(TOP).json
TOP_RTL := $(shell $(PYTHON) -c "import glob, json; \
  print(' '.join(path for entry in json.load(open('$(TOP_JSON)'))['files'] \
  for path in sorted(glob.glob(entry)) or [entry]))")
ifeq ($(strip $(TOP_RTL)),)
$(error no RTL files from $(TOP_JSON))
endif

# Partition views. The top's floorplan, placement, clock tree and routing
# run on views written from the partition's clock tree (4_cts.odb, into
# handoff_cts/), so that they run beside the partition's routing. Its final
# stage, GDS, views and sign-off read the views of the final partition
# (handoff/): the final stage balances the top's clock to their insertion and
# repairs on their timing. Both abstracts block every occupied layer whole,
# and M1 to M6 are occupied from the floorplan on, so the two abstracts must
# be the same file; final-top stops if they are not.
HANDOFF_DIR := $(CODEC_DIR)/handoff
CTS_HANDOFF_DIR := $(CODEC_DIR)/handoff_cts
CODEC_VIEWS := $(HANDOFF_DIR)/$(CODEC).lef $(foreach corner,SS TT FF,$(HANDOFF_DIR)/$(CODEC)_$(corner).lib)
CODEC_CTS_VIEWS := $(CTS_HANDOFF_DIR)/$(CODEC).lef $(foreach corner,SS TT FF,$(CTS_HANDOFF_DIR)/$(CODEC)_$(corner).lib)
KIT_TT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120 OA_$(vt)_TT_nldm_211120 \
  SIMPLE_$(vt)_TT_nldm_211120 INVBUF_$(vt)_TT_nldm_220122,$(KIT_LIB_DIR)/asap7sc7p5t_$(group).lib))

# As the Makefile's stage, with stamps and logs in the top's folder:
# $(call top_stage,DIR,NAME,OUTPUT,INPUTS,COMMAND)
define top_stage
	@mkdir -p $(1)/logs
	@hash=$$(scripts/hash_inputs.sh $(4)) || exit 1; \
	stamp=$(1)/$(2).hash; \
	if [ -f $(3) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(2): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(2): running, log in $(1)/logs/$(2).log"; \
	  start=$$(date +%s); \
	  $(5) || exit 1; \
	  echo "$(2): $$(( $$(date +%s) - start )) s"; \
	  echo "$$hash" > $$stamp; \
	fi
endef

VIEWS_DIR := $(TOP_DIR)/views
VIEWS_INPUTS := flow/$(TOP)/partition_views.tcl flow/common/kit.tcl constraints/$(CODEC).func.sdc
VIEWS_ENV := SOURCE_DB=$(CODEC_DIR)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_DIR=$(VIEWS_DIR)
CTS_VIEWS_DIR := $(TOP_DIR)/views_cts
CTS_VIEWS_ENV := SOURCE_DB=$(CODEC_DIR)/4_cts.odb HANDOFF_DIR=$(CTS_HANDOFF_DIR) VIEWS_DIR=$(CTS_VIEWS_DIR)

views-codec: $(foreach corner,SS TT FF,views-codec-$(corner))
views-codec-cts: $(foreach corner,SS TT FF,views-codec-cts-$(corner))

views-codec-cts-%: cts-codec kit $(KIT_TT_LIBS)
	$(call top_stage,$(CTS_VIEWS_DIR),views_$*,$(CTS_HANDOFF_DIR)/$(CODEC)_$*.lib,$(VIEWS_INPUTS) $(CODEC_DIR)/4_cts.odb, \
	  $(CTS_VIEWS_ENV) CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(CTS_VIEWS_DIR)/logs/views_$*.log flow/$(TOP)/partition_views.tcl > /dev/null)

views-codec-%: final-codec kit $(KIT_TT_LIBS)
	$(call top_stage,$(VIEWS_DIR),views_$*,$(HANDOFF_DIR)/$(CODEC)_$*.lib,$(VIEWS_INPUTS) $(CODEC_DIR)/6_final.odb, \
	  $(VIEWS_ENV) CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(VIEWS_DIR)/logs/views_$*.log flow/$(TOP)/partition_views.tcl > /dev/null)

# Top views, from the final top with the partitions timed by their own views.
# The chip closes setup at SS and hold at FF, so those are the corners.
TOP_HANDOFF_DIR := $(TOP_DIR)/handoff
TOP_VIEW_CORNERS := SS FF
TOP_VIEWS := $(TOP_HANDOFF_DIR)/$(TOP).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_HANDOFF_DIR)/$(TOP)_$(corner).lib)
TOP_VIEWS_INPUTS := flow/$(TOP)/top_views.tcl flow/common/kit.tcl flow/$(TOP)/setup.tcl \
  constraints/$(TOP).func.sdc $(CODEC_VIEWS) $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef
TOP_VIEWS_ENV := SOURCE_DB=$(TOP_DIR)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
  TOP_HANDOFF_DIR=$(TOP_HANDOFF_DIR) VIEWS_DIR=$(VIEWS_DIR)

views-top: $(foreach corner,$(TOP_VIEW_CORNERS),views-top-$(corner))

# The SS session writes the abstract too
views-top-%: final-top kit
	$(call top_stage,$(VIEWS_DIR),top_views_$*,$(TOP_HANDOFF_DIR)/$(TOP)_$*.lib,$(TOP_VIEWS_INPUTS), \
	  $(TOP_VIEWS_ENV) CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(VIEWS_DIR)/logs/top_views_$*.log flow/$(TOP)/top_views.tcl > /dev/null)

# menard_top
TOP_ENV := DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) HANDOFF_DIR=$(HANDOFF_DIR)
TOP_CTS_ENV := DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) HANDOFF_DIR=$(CTS_HANDOFF_DIR)
TOP_SYNTH_INPUTS := flow/synth.tcl flow/common/kit.tcl flow/$(TOP)/setup.tcl $(TOP_RTL)
TOP_FLOORPLAN_INPUTS := flow/$(TOP)/floorplan_stage.tcl flow/common/kit.tcl scripts/insert_scan.tcl \
  flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl $(CODEC_CTS_VIEWS) $(TOP_DIR)/1_synth.v
TOP_PLACE_INPUTS := flow/$(TOP)/place.tcl flow/common/kit.tcl flow/$(TOP)/setup.tcl \
  scripts/insert_scan.tcl scripts/insert_scan_top.tcl $(TOP_SDC) $(CODEC_CTS_VIEWS) $(TOP_DIR)/2_floorplan.odb
TOP_CTS_INPUTS := flow/$(TOP)/cts.tcl flow/common/kit.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl \
  $(TOP_SDC) $(CODEC_CTS_VIEWS) $(CTS_HANDOFF_DIR)/$(CODEC)_clock_SS.tcl $(CTS_HANDOFF_DIR)/$(CODEC)_clock_FF.tcl \
  $(TOP_DIR)/3_place.odb
TOP_ROUTE_INPUTS := flow/common/route.tcl flow/common/kit.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl \
  $(TOP_SDC) $(CODEC_CTS_VIEWS) $(TOP_DIR)/4_cts.odb
TOP_FINAL_INPUTS := flow/common/final.tcl scripts/run_final.sh flow/common/kit.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl \
  flow/$(TOP)/clock_eco.tcl flow/$(TOP)/eco_relocate.tcl $(TOP_SDC) $(CODEC_VIEWS) $(HANDOFF_DIR)/$(CODEC)_clock_SS.tcl \
  $(HANDOFF_DIR)/$(CODEC)_clock_FF.tcl $(TOP_DIR)/5_route.odb
TOP_GDS_INPUTS := flow/common/gds.py $(KIT_LEFS) $(HANDOFF_DIR)/$(CODEC).lef $(CODEC_DIR)/6_final.gds \
  $(TOP_DIR)/6_final.def

# The partition's own RTL is elaborated for its ports only
synth-top: kit
	$(call top_stage,$(TOP_DIR),1_synth,$(TOP_DIR)/1_synth.v,$(TOP_SYNTH_INPUTS), \
	  $(TOP_ENV) RTL_FILES="--blackboxed-module $(CODEC) $(TOP_RTL)" $(YOSYS) -q \
	  -l $(TOP_DIR)/logs/1_synth.log -c flow/synth.tcl > /dev/null)

floorplan-top: synth-top views-codec-cts
	$(call top_stage,$(TOP_DIR),2_floorplan,$(TOP_DIR)/2_floorplan.odb,$(TOP_FLOORPLAN_INPUTS), \
	  $(TOP_CTS_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(TOP_DIR)/logs/2_floorplan.log flow/$(TOP)/floorplan_stage.tcl > /dev/null)

place-top: floorplan-top
	$(call top_stage,$(TOP_DIR),3_place,$(TOP_DIR)/3_place.odb,$(TOP_PLACE_INPUTS), \
	  $(TOP_CTS_ENV) $(OPENROAD) -exit -no_init -threads $(TOP_EARLY_THREADS) \
	  -log $(TOP_DIR)/logs/3_place.log flow/$(TOP)/place.tcl > /dev/null && \
	  $(OPENROAD) -python -exit -no_init -no_splash flow/common/picture.py $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.png 2100 \
	  > $(TOP_DIR)/logs/3_place_picture.log 2>&1)

cts-top: place-top
	$(call top_stage,$(TOP_DIR),4_cts,$(TOP_DIR)/4_cts.odb,$(TOP_CTS_INPUTS), \
	  $(TOP_CTS_ENV) $(OPENROAD) -exit -no_init -threads $(TOP_EARLY_THREADS) \
	  -log $(TOP_DIR)/logs/4_cts.log flow/$(TOP)/cts.tcl > /dev/null)

# The top's global router runs once a session, so routing takes two sessions
# (flow/menard_top/setup.tcl)
route-top: cts-top
	$(call top_stage,$(TOP_DIR),5_route,$(TOP_DIR)/5_route.odb,$(TOP_ROUTE_INPUTS), \
	  $(TOP_CTS_ENV) ROUTE_PHASE=global $(OPENROAD) -exit -no_init -threads $(TOP_EARLY_THREADS) \
	  -log $(TOP_DIR)/logs/5_route_global.log flow/common/route.tcl > /dev/null && \
	  $(TOP_CTS_ENV) ROUTE_PHASE=detail $(OPENROAD) -exit -no_init -threads $(TOP_EARLY_THREADS) \
	  -log $(TOP_DIR)/logs/5_route.log flow/common/route.tcl > /dev/null)

# The final stage runs two passes. The first repairs with the level's
# margins and judges the nets that it changes on placement estimates: in E18
# it took the top from -2.9 ps setup and -18.2 ps hold to -18.8 and -23.2 ps
# once those nets were routed and extracted. The second repairs what still
# fails on the extracted result, with no margin, and routes only the nets that
# it touched. Ahead of its repair, the second pass moves logic cells that lie
# far from both their driver and their loads on failing setup paths
# (flow/menard_top/eco_relocate.tcl) in place of a second clock balance.
final-top: route-top views-codec views-codec-cts
	@cmp $(CTS_HANDOFF_DIR)/$(CODEC).lef $(HANDOFF_DIR)/$(CODEC).lef || \
	  { echo "final-top: the partition's abstract from its clock tree is not its final one"; exit 1; }
	$(call top_stage,$(TOP_DIR),6_final,$(TOP_DIR)/6_final.odb,$(TOP_FINAL_INPUTS), \
	  $(TOP_ENV) FINAL_INPUT=5_route FINAL_OUTPUT=6_first OPENROAD=$(OPENROAD) \
	  scripts/run_final.sh $(TOP_DIR)/logs/6_first.log $(TOP_LAYOUT_THREADS) && \
	  $(TOP_ENV) FINAL_INPUT=6_first FINAL_OUTPUT=6_final FINAL_ECO_ROUTE=touched \
	  FINAL_ECO_SCRIPT=flow/$(TOP)/eco_relocate.tcl OPENROAD=$(OPENROAD) \
	  scripts/run_final.sh $(TOP_DIR)/logs/6_final.log $(TOP_LAYOUT_THREADS) && \
	  $(OPENROAD) -python -exit -no_init -no_splash flow/common/picture.py $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.png 2100 \
	  > $(TOP_DIR)/logs/6_final_picture.log 2>&1)

gds-top: final-top gds-codec
	$(call top_stage,$(TOP_DIR),6_gds,$(TOP_DIR)/6_final.gds,$(TOP_GDS_INPUTS), \
	  $(LAYOUT_PYTHON) flow/common/gds.py $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds $(TOP) \
	  --lef $(HANDOFF_DIR)/$(CODEC).lef --gds $(CODEC_DIR)/6_final.gds > $(TOP_DIR)/logs/6_gds.log 2>&1)

check-top: place-top
	$(OPENROAD) -python -exit -no_init -no_splash scripts/check_top_floorplan.py \
	  --odb $(TOP_DIR)/3_place.odb --setup flow/$(TOP)/setup.tcl

check-final-top: final-top
	$(OPENROAD) -python -exit -no_init -no_splash scripts/check_top_floorplan.py --routed \
	  --odb $(TOP_DIR)/6_final.odb --setup flow/$(TOP)/setup.tcl

.PHONY: views-codec views-codec-cts views-top synth-top floorplan-top place-top cts-top route-top final-top gds-top check-top check-final-top
