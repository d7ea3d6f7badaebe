# make synth-codec      synthesize menard_codec (build/menard_codec/1_synth.v)
# make floorplan-codec  floorplan, power grid and scan flops (2_floorplan.odb)
# make place-codec      placement, scan chains and timing repair at SS (3_place.odb)
# make check-codec      hold the placed partition to its floorplan, scan and constraint targets
# make ci               what CI runs: model tests, sign-off function and early checks, flow to placement
# make                  everything above, the top's stages in flow/menard_top.mk and the hand-off
#                       views in build/handoff
# A stage runs again only when the content of its inputs changes.

THREADS ?= 4
# Placement runs at a fixed thread count too, since global placement at
# another count gives a different database
PLACE_THREADS := 6
# Clock tree, routing and ECO stages run at a fixed thread count. A rebuild
# from an empty build folder gave the same placement and clock tree, but not
# the same routed database (R15 against R14). The partition's detailed route
# peaked at 35 GB at twelve threads (R14). It runs at ten, beside the top's
# placement, clock tree and routing at five (flow/menard_top.mk), so that
# the two fill this machine's 15 cores
LAYOUT_THREADS := 10
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
LAYOUT_PYTHON ?= $(PYTHON_EXE)
export FLOW_HOME

all: handoff

BUILD := build
KIT_LIB_DIR := $(BUILD)/kit
export KIT_LIB_DIR

# Liberty: the platform ships most of it compressed
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT, \
  $(foreach group,AO_$(vt)_$(corner)_nldm_211120 OA_$(vt)_$(corner)_nldm_211120 \
    SIMPLE_$(vt)_$(corner)_nldm_211120 INVBUF_$(vt)_$(corner)_nldm_220122, \
    $(KIT_LIB_DIR)/asap7sc7p5t_$(group).lib)))

$(KIT_LIB_DIR)/%.lib: $(KIT_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.partial && mv $@.partial $@

kit: $(KIT_LIBS)

# Run a stage unless its stamp holds the hash of its inputs and its output
# exists: $(call stage,NAME,OUTPUT,INPUTS,COMMAND)
define stage
	@mkdir -p $(CODEC_DIR)/logs
	@hash=$$(scripts/hash_inputs.sh $(3)) || exit 1; \
	stamp=$(CODEC_DIR)/$(1).hash; \
	if [ -f $(2) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(CODEC_DIR)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  $(4) || { echo "$(1): failed"; tail -n 5 $(CODEC_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo "$$hash" > $$stamp; \
	fi
endef

# menard_codec
CODEC := menard_codec
CODEC_DIR := $(BUILD)/$(CODEC)
CODEC_SDC ?= constraints/$(CODEC).func.sdc
CODEC_JSON := designs/$(CODEC).json
CODEC_RTL := $(shell $(PYTHON) -c "import glob, json; \
  print(' '.join(path for entry in json.load(open('$(CODEC_JSON)'))['files'] \
  for path in sorted(glob.glob(entry)) or [entry]))")
ifeq ($(strip $(CODEC_RTL)),)
$(error no RTL files from $(CODEC_JSON))
endif

CODEC_ENV := DESIGN=$(CODEC) BUILD_DIR=$(CODEC_DIR) SDC_FILE=$(CODEC_SDC)
CODEC_SYNTH_INPUTS := flow/synth.tcl flow/common/kit.tcl flow/$(CODEC)/setup.tcl $(CODEC_RTL)
CODEC_FLOORPLAN_INPUTS := flow/common/floorplan.tcl flow/common/kit.tcl flow/$(CODEC)/setup.tcl \
  flow/$(CODEC)/floorplan.tcl scripts/insert_scan.tcl $(CODEC_DIR)/1_synth.v
CODEC_PLACE_INPUTS := flow/common/place.tcl flow/common/report.tcl flow/common/picture.py \
  flow/common/kit.tcl flow/$(CODEC)/setup.tcl scripts/insert_scan.tcl $(CODEC_SDC) \
  $(CODEC_DIR)/2_floorplan.odb

synth-codec: kit
	$(call stage,1_synth,$(CODEC_DIR)/1_synth.v,$(CODEC_SYNTH_INPUTS), \
	  $(CODEC_ENV) RTL_FILES="$(CODEC_RTL)" $(YOSYS) -q -l $(CODEC_DIR)/logs/1_synth.log \
	  -c flow/synth.tcl > /dev/null)

floorplan-codec: synth-codec
	$(call stage,2_floorplan,$(CODEC_DIR)/2_floorplan.odb,$(CODEC_FLOORPLAN_INPUTS), \
	  $(CODEC_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  flow/common/floorplan.tcl > $(CODEC_DIR)/logs/2_floorplan.log 2>&1)

KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_64x256.lef)

place-codec: floorplan-codec
	$(call stage,3_place,$(CODEC_DIR)/3_place.odb,$(CODEC_PLACE_INPUTS), \
	  $(CODEC_ENV) $(OPENROAD) -exit -no_init -threads $(PLACE_THREADS) \
	  flow/common/place.tcl > $(CODEC_DIR)/logs/3_place.log 2>&1 && \
	  $(OPENROAD) -python -exit -no_init -no_splash flow/common/picture.py $(CODEC_DIR)/3_place.odb $(CODEC_DIR)/3_place.png 1000 \
	  > $(CODEC_DIR)/logs/3_place_picture.log 2>&1)

# The placed partition held to its floorplan and scan targets, to its
# constraints (a constraint that matches nothing fails too), and to fixed
# macros and connected supplies
check-codec: place-codec
	$(OPENROAD) -python -exit -no_init -no_splash scripts/check_floorplan.py \
	  --odb $(CODEC_DIR)/3_place.odb --setup flow/$(CODEC)/setup.tcl
	$(CODEC_ENV) PLACED_DB=$(CODEC_DIR)/3_place.odb $(OPENROAD) -exit -no_init \
	  flow/common/check_placed.tcl > $(CODEC_DIR)/logs/check_placed.log 2>&1 || \
	  { tail -n 20 $(CODEC_DIR)/logs/check_placed.log; exit 1; }
	! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(CODEC_DIR)/logs/3_place.log $(CODEC_DIR)/logs/check_placed.log
	grep "^CHECK PASS" $(CODEC_DIR)/logs/check_placed.log

# Clock tree, routing and GDS of the partition
CODEC_CTS_INPUTS := flow/common/cts.tcl flow/common/kit.tcl flow/$(CODEC)/setup.tcl \
  flow/$(CODEC)/clock.tcl $(CODEC_SDC) $(CODEC_DIR)/3_place.odb
CODEC_ROUTE_INPUTS := flow/common/route.tcl flow/common/kit.tcl flow/$(CODEC)/setup.tcl \
  flow/$(CODEC)/clock.tcl $(CODEC_SDC) $(CODEC_DIR)/4_cts.odb
CODEC_FINAL_INPUTS := flow/common/final.tcl scripts/run_final.sh flow/common/kit.tcl flow/$(CODEC)/setup.tcl \
  flow/$(CODEC)/clock.tcl $(CODEC_SDC) $(CODEC_DIR)/5_route.odb $(CODEC_DIR)/5_route.spef
CODEC_GDS_INPUTS := flow/common/gds.py $(KIT_LEFS) $(CODEC_DIR)/6_final.def

cts-codec: place-codec
	$(call stage,4_cts,$(CODEC_DIR)/4_cts.odb,$(CODEC_CTS_INPUTS), \
	  $(CODEC_ENV) $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) \
	  flow/common/cts.tcl > $(CODEC_DIR)/logs/4_cts.log 2>&1 && \
	  $(OPENROAD) -python -exit -no_init -no_splash flow/common/picture.py $(CODEC_DIR)/4_cts.odb $(CODEC_DIR)/4_cts.png 1000 \
	  > $(CODEC_DIR)/logs/4_cts_picture.log 2>&1)

route-codec: cts-codec
	$(call stage,5_route,$(CODEC_DIR)/5_route.odb,$(CODEC_ROUTE_INPUTS), \
	  $(CODEC_ENV) $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) \
	  flow/common/route.tcl > $(CODEC_DIR)/logs/5_route.log 2>&1)

# The final stage's ECO routes only the nets that it touched, with no repair
# margin (flow/menard_codec/setup.tcl). It runs twice: the ECO judges the nets
# that it changes on placement estimates, and in E17 one of them came back from
# the router at three times its length, 350 ps slower, which only a second
# pass on the extracted result could see.
final-codec: route-codec
	$(call stage,6_final,$(CODEC_DIR)/6_final.odb,$(CODEC_FINAL_INPUTS), \
	  $(CODEC_ENV) FINAL_INPUT=5_route FINAL_OUTPUT=6_first FINAL_ECO_ROUTE=touched OPENROAD=$(OPENROAD) \
	  scripts/run_final.sh $(CODEC_DIR)/logs/6_first.log $(LAYOUT_THREADS) && \
	  $(CODEC_ENV) FINAL_INPUT=6_first FINAL_OUTPUT=6_final FINAL_ECO_ROUTE=touched OPENROAD=$(OPENROAD) \
	  scripts/run_final.sh $(CODEC_DIR)/logs/6_final.log $(LAYOUT_THREADS) && \
	  $(OPENROAD) -python -exit -no_init -no_splash flow/common/picture.py $(CODEC_DIR)/6_final.odb $(CODEC_DIR)/6_final.png 1000 \
	  > $(CODEC_DIR)/logs/6_final_picture.log 2>&1)

gds-codec: final-codec
	$(call stage,6_gds,$(CODEC_DIR)/6_final.gds,$(CODEC_GDS_INPUTS), \
	  $(LAYOUT_PYTHON) flow/common/gds.py $(CODEC_DIR)/6_final.def $(CODEC_DIR)/6_final.gds $(CODEC) \
	  > $(CODEC_DIR)/logs/6_gds.log 2>&1)

.PHONY: cts-codec route-codec final-codec gds-codec

# The project's own checks, for what sign-off does not judge, on the final
# databases
check-final-codec: final-codec
	$(OPENROAD) -python -exit -no_init -no_splash scripts/check_floorplan.py --routed \
	  --odb $(CODEC_DIR)/6_final.odb --setup flow/$(CODEC)/setup.tcl

check-slvt: final-codec final-top
	$(OPENROAD) -python -exit -no_init -no_splash scripts/check_slvt.py \
	  --odb $(CODEC_DIR)/6_final.odb $(TOP_DIR)/6_final.odb

check-clamps: kit final-top views-codec
	$(OPENROAD) -python -exit -no_init -no_splash scripts/check_clamps.py --odb $(TOP_DIR)/6_final.odb

sim-scan: final-codec
	scripts/sim_scan_shift.sh $(CODEC_DIR)/6_final.odb $(CODEC_DIR)/scan_chains.txt

sim-scan-top: final-top final-codec
	scripts/sim_scan_top.sh $(TOP_DIR)/6_final.odb $(CODEC_DIR)/6_final.odb

sim-power: final-top final-codec
	scripts/sim_power_cycle.sh --top $(TOP_DIR)/6_final.v --partition $(CODEC_DIR)/6_final.v

# Each partition's clock insertion against its views and the top's registers
check-insertion: kit final-top final-codec views-codec
	scripts/check_clock_insertion.sh $(TOP_DIR)/6_final.odb $(CODEC_DIR)/6_final.odb $(HANDOFF_DIR)

# The own checks on good inputs and on bad inputs made from them, by group
# (SELFTEST_GROUPS); they read the placed and clock-tree databases of both levels
SELFTEST_GROUPS ?=
check-selftest: kit
	scripts/own_checks_selftest.sh $(SELFTEST_GROUPS)

# Hand-off views of both levels, gathered in build/handoff
HANDOFF := $(BUILD)/handoff
handoff: gds-codec gds-top views-codec views-top ir-maps
	@mkdir -p $(HANDOFF)/$(CODEC) $(HANDOFF)/$(TOP)
	cp $(CODEC_DIR)/6_final.gds $(HANDOFF)/$(CODEC)/$(CODEC).gds
	cp $(CODEC_DIR)/6_final.v $(HANDOFF)/$(CODEC)/$(CODEC).v
	cp $(CODEC_DIR)/6_final.spef $(HANDOFF)/$(CODEC)/$(CODEC).spef
	cp $(CODEC_DIR)/handoff/$(CODEC).lef $(CODEC_DIR)/handoff/$(CODEC)_*.lib $(HANDOFF)/$(CODEC)/
	cp constraints/$(CODEC).*.sdc $(HANDOFF)/$(CODEC)/
	cp $(TOP_DIR)/6_final.gds $(HANDOFF)/$(TOP)/$(TOP).gds
	cp $(TOP_DIR)/6_final.v $(HANDOFF)/$(TOP)/$(TOP).v
	cp $(TOP_DIR)/6_final.spef $(HANDOFF)/$(TOP)/$(TOP).spef
	cp $(TOP_VIEWS) $(HANDOFF)/$(TOP)/
	cp constraints/$(TOP).*.sdc upf/$(TOP).upf $(HANDOFF)/$(TOP)/
	cp $(CODEC_DIR)/ir_maps/VDD.ir.png $(HANDOFF)/$(CODEC)/$(CODEC)_VDD.ir.png
	cp $(CODEC_DIR)/ir_maps/VSS.ir.png $(HANDOFF)/$(CODEC)/$(CODEC)_VSS.ir.png
	cp $(TOP_DIR)/ir_maps/VDD.ir.png $(HANDOFF)/$(TOP)/$(TOP)_VDD.ir.png
	cp $(TOP_DIR)/ir_maps/VDD_MC.ir.png $(HANDOFF)/$(TOP)/$(TOP)_VDD_MC.ir.png
	cp $(TOP_DIR)/ir_maps/VSS.ir.png $(HANDOFF)/$(TOP)/$(TOP)_VSS.ir.png

# Sign-off of both levels, then the project's own checks
signoff-codec: gds-codec
	$(SIGNOFF) run signoff/$(CODEC).toml -j $(LAYOUT_THREADS) --record

signoff-top: gds-top
	$(SIGNOFF) run signoff/$(TOP).toml -j $(TOP_SIGNOFF_THREADS) --record

# IR maps, full scale at each level's drop limit, from sign-off's ir check run
# on the layout that this make built. The maps are drawn whether or not the
# drop meets its limit, which the sign-off run judges, so only a run that
# can't be read (exit 2) stops here. A missing voltage file stops ir_map.py.
IR_RUN := $(BUILD)/ir_run
ir-maps: gds-codec gds-top
	$(SIGNOFF) run signoff/$(CODEC).toml --only ir -j $(LAYOUT_THREADS) --out $(IR_RUN)/$(CODEC); \
	  status=$$?; [ $$status -le 1 ] || exit $$status
	$(LAYOUT_PYTHON) scripts/ir_map.py $(IR_RUN)/$(CODEC)/ir $(CODEC_DIR)/ir_maps --scale-mv 2.8 VDD=0.7 VSS=0
	$(SIGNOFF) run signoff/$(TOP).toml --only ir -j $(TOP_SIGNOFF_THREADS) --out $(IR_RUN)/$(TOP); \
	  status=$$?; [ $$status -le 1 ] || exit $$status
	$(LAYOUT_PYTHON) scripts/ir_map.py $(IR_RUN)/$(TOP)/ir $(TOP_DIR)/ir_maps --scale-mv 14 VDD=0.7 VDD_MC=0.7 VSS=0

# Flat timing of the top with its eight partitions, on sign-off's netlists and
# parasitics, or as a development run on the placed databases
flat-timing: signoff-codec signoff-top
	scripts/flat_timing.sh $(BUILD)/flat_timing

flat-timing-placed: place-codec place-top
	scripts/flat_timing.sh $(BUILD)/flat_timing_placed --placed

own-checks: check-final-codec check-final-top check-slvt check-clamps sim-scan sim-scan-top sim-power flat-timing \
  check-insertion

signoff: signoff-codec signoff-top own-checks

# CI, in parallel parts: make -j 4 ci
SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci
CI_CORES ?= 8

ci: ci-model ci-codec-function ci-top-function ci-codec-early ci-top-early ci-selftest

ci-model:
	$(PYTHON) -m pytest -q model

ci-codec-function:
	$(SIGNOFF) run signoff/$(CODEC).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/$(CODEC)_function

ci-top-function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/$(TOP)_function

ci-codec-early: check-codec
	$(SIGNOFF) run signoff/$(CODEC).toml --early $(CODEC_DIR)/3_place.odb -j $(THREADS) --out $(CI_DIR)/$(CODEC)_early

ci-top-early: synth-top
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/1_synth.v -j $(THREADS) --out $(CI_DIR)/$(TOP)_early

# The partition's placement checks and the IR map on their bad inputs, from
# the placed partition (under a minute)
ci-selftest: check-codec
	SELFTEST_DIR=$(CI_DIR)/selftest SELFTEST_CODEC_DB=$(CODEC_DIR)/3_place.odb \
	  LAYOUT_PYTHON=$(LAYOUT_PYTHON) scripts/own_checks_selftest.sh floorplan placed ir-map

.PHONY: all kit synth-codec floorplan-codec place-codec check-codec \
  handoff check-final-codec check-slvt check-clamps sim-scan sim-scan-top sim-power signoff-codec signoff-top ir-maps own-checks signoff \
  flat-timing flat-timing-placed check-insertion check-selftest \
  ci ci-model ci-codec-function ci-top-function ci-codec-early ci-top-early ci-selftest

include flow/menard_top.mk
