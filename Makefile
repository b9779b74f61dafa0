# ----------------------------------------------------------------------------
# Makefile  Hongze-KVA build from RTL through placement
# ----------------------------------------------------------------------------
DESIGN   ?= design.json
BUILD    ?= build/kva
THREADS  ?= 8
YOSYS    ?= yosys
OPENROAD ?= openroad
PYTHON   ?= python3

export BUILD_DIR   = $(BUILD)
export DESIGN_JSON = $(DESIGN)
export THREADS

# Yosys's ABC hangs with a long TMPDIR
export TMPDIR = /tmp

RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(d["top"], *d["files"], *d["inc"])')
CONFIG  := flow/config.tcl
SDC     := flow/constraints/kva_func.sdc flow/constraints/kva_shift.sdc /opt/signoff/sdc.tcl
LOGS    := $(BUILD)/logs
RUN_OR  := timeout 7200 $(OPENROAD) -no_init -exit

.PHONY: synth scan floorplan pdn place cts groute route eco swap final flow-ci check-floorplan clean FORCE

synth:     $(BUILD)/1_synth.v
scan:      $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn:       $(BUILD)/4_pdn.odb
place:     $(BUILD)/5_place.odb
cts:       $(BUILD)/6_cts.odb
groute:    $(BUILD)/7_1_groute.odb
route:     $(BUILD)/7_2_route.odb
eco:       $(BUILD)/7_3_eco.odb
swap:      $(BUILD)/7_4_swap.txt
final:     $(BUILD)/8_final.odb

# ============================================================================
# Content keys
# ============================================================================
# A stage's key holds the hash of its inputs and is rewritten only when that
# hash changes. Each stage depends on its key alone, so it is redone when the
# content of an input changes and never for a new date. Synthesis reads only
# the top, files and include folders of the design description.
HASH = @mkdir -p $(LOGS) $(BUILD)/reports && \
  { sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo $(KEY_EXTRA); } | sha256sum > $@.new && \
  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(BUILD)/1_synth.key: private KEY_EXTRA = $(SOURCES)
$(BUILD)/1_synth.key: $(RTL) flow/synth.tcl $(CONFIG) FORCE
	$(HASH)
$(BUILD)/2_scan.key: $(BUILD)/1_synth.v flow/scan.tcl $(CONFIG) FORCE
	$(HASH)
$(BUILD)/3_floorplan.key: $(BUILD)/2_scan.odb flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(CONFIG) FORCE
	$(HASH)
$(BUILD)/4_pdn.key: $(BUILD)/3_floorplan.odb flow/pdn.tcl $(CONFIG) FORCE
	$(HASH)
$(BUILD)/5_place.key: $(BUILD)/4_pdn.odb flow/place.tcl flow/mirror.tcl flow/mirror_cells.tcl flow/spares.tcl flow/stitch.tcl flow/report.tcl flow/picture.py $(SDC) $(CONFIG) FORCE
	$(HASH)
$(BUILD)/6_cts.key: $(BUILD)/5_place.odb flow/cts.tcl flow/mirror.tcl flow/mirror_cells.tcl flow/report.tcl flow/macro_timing.tcl flow/picture.py $(SDC) $(CONFIG) FORCE
	$(HASH)
$(BUILD)/7_1_groute.key: $(BUILD)/6_cts.odb flow/groute.tcl flow/report.tcl flow/macro_timing.tcl flow/picture.py $(SDC) $(CONFIG) FORCE
	$(HASH)
$(BUILD)/7_2_route.key: $(BUILD)/7_1_groute.odb flow/route.tcl $(SDC) $(CONFIG) FORCE
	$(HASH)
$(BUILD)/7_3_eco.key: $(BUILD)/7_2_route.odb flow/eco.tcl $(SDC) $(CONFIG) FORCE
	$(HASH)
$(BUILD)/7_4_swap.key: $(BUILD)/7_3_eco.odb flow/swap.tcl $(SDC) $(CONFIG) FORCE
	$(HASH)
$(BUILD)/8_final.key: $(BUILD)/7_3_eco.odb $(BUILD)/7_4_swap.txt flow/final.tcl flow/report.tcl flow/macro_timing.tcl flow/picture.py $(SDC) $(CONFIG) FORCE
	$(HASH)

FORCE:

# ============================================================================
# Stages
# ============================================================================
$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	timeout 3600 $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.key
	$(RUN_OR) flow/scan.tcl > $(LOGS)/2_scan.log 2>&1 || { tail -20 $(LOGS)/2_scan.log; exit 1; }

$(BUILD)/3_floorplan.odb: $(BUILD)/3_floorplan.key
	$(RUN_OR) flow/floorplan.tcl > $(LOGS)/3_floorplan.log 2>&1 || { tail -20 $(LOGS)/3_floorplan.log; exit 1; }

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.key
	$(RUN_OR) flow/pdn.tcl > $(LOGS)/4_pdn.log 2>&1 || { tail -20 $(LOGS)/4_pdn.log; exit 1; }

$(BUILD)/5_place.odb: $(BUILD)/5_place.key
	$(RUN_OR) flow/place.tcl > $(LOGS)/5_place.log 2>&1 || { tail -20 $(LOGS)/5_place.log; exit 1; }

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.key
	$(RUN_OR) flow/cts.tcl > $(LOGS)/6_cts.log 2>&1 || { tail -20 $(LOGS)/6_cts.log; exit 1; }

$(BUILD)/7_1_groute.odb: $(BUILD)/7_1_groute.key
	$(RUN_OR) flow/groute.tcl > $(LOGS)/7_1_groute.log 2>&1 || { tail -20 $(LOGS)/7_1_groute.log; exit 1; }

# Detailed routing is the longest stage, about an hour at eight threads
$(BUILD)/7_2_route.odb: $(BUILD)/7_2_route.key
	timeout 14400 $(OPENROAD) -no_init -exit flow/route.tcl > $(LOGS)/7_2_route.log 2>&1 || { tail -20 $(LOGS)/7_2_route.log; exit 1; }

# Repair on extracted parasitics, then a route of every signal net on the
# updated guides. The route needs about 28 GB at six threads and more than
# the machine's 47 GB at eight, so its thread count is pinned apart.
ECO_THREADS ?= 6

$(BUILD)/7_3_eco.odb: $(BUILD)/7_3_eco.key
	THREADS=$(ECO_THREADS) timeout 14400 $(OPENROAD) -no_init -exit flow/eco.tcl > $(LOGS)/7_3_eco.log 2>&1 || { tail -20 $(LOGS)/7_3_eco.log; exit 1; }

# Same-footprint threshold swaps on the routed wires, as a list that the
# final stage applies
$(BUILD)/7_4_swap.txt: $(BUILD)/7_4_swap.key
	$(RUN_OR) flow/swap.tcl > $(LOGS)/7_4_swap.log 2>&1 || { tail -20 $(LOGS)/7_4_swap.log; exit 1; }

$(BUILD)/8_final.odb: $(BUILD)/8_final.key
	$(RUN_OR) flow/final.tcl > $(LOGS)/8_final.log 2>&1 || { tail -20 $(LOGS)/8_final.log; exit 1; }

# ============================================================================
# Checks
# ============================================================================
# The floorplan check reads what is built and builds nothing, so that it
# judges a damaged database as it stands.
check-floorplan:
	@mkdir -p $(LOGS)
	$(RUN_OR) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^(PASS|FAIL|ERROR)'; \
	  grep -q '^CHECK PASS' $(LOGS)/check_floorplan.log

# Through placement, failing on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply
flow-ci: place
	@! grep -E 'STA-[0-9]+.*not found' $(LOGS)/5_place.log
	@grep -q '^CI PASS' $(BUILD)/reports/place_ci.txt || { cat $(BUILD)/reports/place_ci.txt; exit 1; }
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)

# ============================================================================
# Sign-off
# ============================================================================
# Rebuilds both revisions up to the GDS and the views, then runs the sign-off
# command on every check and the project's own checks on each final
# database. A1 is built from A0's final database whatever A0's verdict. Every
# check runs whatever the others gave, and the target fails if any of them
# failed. Each verdict is the last line of that level's signoff.log.
OWN_CHECKS    := check-floorplan check-final check-spares check-scan check-xprop check-properties check-reset-paths
A1_OWN_CHECKS := check-final check-spares check-scan check-xprop

.PHONY: signoff signoff-kva signoff-kva_a1
signoff:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-kva || status=1; \
	  $(MAKE) --no-print-directory signoff-kva_a1 || status=1; \
	  exit $$status

signoff-kva: final gds views
	@mkdir -p $(LOGS)
	@status=0; \
	  signoff run signoff/kva.toml $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 || status=1; \
	  echo "kva: $$(tail -1 $(LOGS)/signoff.log)"; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check FINAL=$(BUILD)/8_final.odb > $(LOGS)/signoff_$$check.log 2>&1 \
	      && echo "kva $$check: PASS" || { echo "kva $$check: FAIL"; status=1; }; \
	  done; \
	  exit $$status

signoff-kva_a1: a1-synth a1-gds
	@$(MAKE) --no-print-directory views LEVEL=kva_a1
	@status=0; \
	  signoff run signoff/kva_a1.toml $(SIGNOFF_ARGS) > $(A1_LOGS)/signoff.log 2>&1 || status=1; \
	  echo "kva_a1: $$(tail -1 $(A1_LOGS)/signoff.log)"; \
	  for check in $(A1_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check BUILD=$(A1_BUILD) FINAL=$(A1_BUILD)/8_final.odb > $(A1_LOGS)/signoff_$$check.log 2>&1 \
	      && echo "kva_a1 $$check: PASS" || { echo "kva_a1 $$check: FAIL"; status=1; }; \
	  done; \
	  for check in check-properties-a1 check-reset-paths-a1 check-xor; do \
	    $(MAKE) --no-print-directory $$check > $(A1_LOGS)/signoff_$$check.log 2>&1 \
	      && echo "kva_a1 $$check: PASS" || { echo "kva_a1 $$check: FAIL"; status=1; }; \
	  done; \
	  exit $$status

# ============================================================================
# Final database
# ============================================================================
# The scan, reset, spare and final checks judge the database named by FINAL
# as it stands and build nothing. Before routing, FINAL=$(BUILD)/5_place.odb
# points them at the placed database.
FINAL ?= $(BUILD)/8_final.odb

.PHONY: check-final timing-causes

# Hold delay cells by endpoint class at FF, worst setup paths and the
# core_clk tree at SS, written to reports/causes
timing-causes:
	@mkdir -p $(LOGS)
	for corner in FF SS; do \
	  BUILD_DIR=$(BUILD) CAUSE_DIR=$(BUILD)/reports/causes CORNER=$$corner \
	    $(RUN_OR) flow/timing_causes.tcl > $(LOGS)/timing_causes_$$corner.log 2>&1 || exit 1; \
	done

# One session a corner. The layout items are judged in the SS session.
check-final:
	@mkdir -p $(LOGS)
	@status=0; \
	for corner in SS FF; do \
	  CHECK_DB=$(FINAL) CORNER=$$corner $(RUN_OR) flow/check_final.tcl > $(LOGS)/check_final_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR|CHECK|parasitics)' $(LOGS)/check_final_$$corner.log; \
	  grep -q '^CHECK PASS' $(LOGS)/check_final_$$corner.log || status=1; \
	done; \
	exit $$status

# ============================================================================
# Scan shift and four-state reset simulation
# ============================================================================
# LVT and SLVT cells of the netlist are simulated with the kit's RVT models,
# which have the same function, because the kit has Verilog models of RVT
# cells only.
CELL_MODELS  := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
IVERILOG     ?= iverilog
VVP          ?= vvp

# Each check writes its own netlist, so that both can run at once
define sim_netlist
	@rm -rf $(SIM) && mkdir -p $(SIM) $(LOGS)
	CHECK_DB=$(FINAL) SIM_DIR=$(SIM) $(RUN_OR) tests/scan/netlist.tcl > $(SIM)/netlist.log 2>&1 || { tail -20 $(SIM)/netlist.log; exit 1; }
	sed -E 's/(_ASAP7_75t)_(L|SL) /\1_R /' $(SIM)/kva.v > $(SIM)/kva_rvt.v
endef

.PHONY: check-scan check-xprop

check-scan:  SIM = $(BUILD)/scan
check-xprop: SIM = $(BUILD)/xprop

# Shift mode, pattern through all nine chains, lengths from the database
check-scan:
	$(sim_netlist)
	$(IVERILOG) -g2012 -s kva_scan_tb -o $(SIM)/scan.vvp tests/scan/kva_scan_tb.sv $(SIM)/kva_rvt.v \
	  $(CELL_MODELS) $(MACRO_MODELS) > $(LOGS)/check_scan.log 2>&1 || { tail -20 $(LOGS)/check_scan.log; exit 1; }
	timeout 1800 $(VVP) -n $(SIM)/scan.vvp +chains=$(SIM)/chains.txt 2>&1 | tee -a $(LOGS)/check_scan.log | \
	  grep -E '^(PASS|FAIL|SCAN|chain )'; grep -q '^SCAN PASS' $(LOGS)/check_scan.log

# Both resets at their minimum length from an unknown state, control outputs
# known from the first edge on
check-xprop:
	$(sim_netlist)
	$(IVERILOG) -g2012 -s kva_xprop_tb -o $(SIM)/xprop.vvp tests/xprop/kva_xprop_tb.sv $(SIM)/kva_rvt.v \
	  $(CELL_MODELS) $(MACRO_MODELS) > $(LOGS)/check_xprop.log 2>&1 || { tail -20 $(LOGS)/check_xprop.log; exit 1; }
	timeout 1800 $(VVP) -n $(SIM)/xprop.vvp 2>&1 | tee -a $(LOGS)/check_xprop.log | \
	  grep -E '^(PASS|FAIL|XPROP|[0-9]+ of|[a-z_]+(\[[0-9]+\])? is)'; grep -q '^XPROP PASS' $(LOGS)/check_xprop.log

# ============================================================================
# Internal properties
# ============================================================================
# The sign-off's bench sees only the ports, so the properties that reach
# inside the design are bound in by this build of the bench instead. Every
# bench run of the design description is repeated with them, and a property
# that fires stops its run with an error.
VERILATOR       ?= verilator
PROPERTIES      := tests/properties/kva_properties.sv
RTL_CELL_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/DFFASRHQNx1_ASAP7_75t_R.sv
BENCH_JSON      := import json; bench = json.load(open("$(DESIGN)"))["bench"]
BENCH_TOP       := $(shell $(PYTHON) -c '$(BENCH_JSON); print(bench["top"])')
BENCH_FILES     := $(shell $(PYTHON) -c '$(BENCH_JSON); print(*bench["files"])')
BENCH_INC       := $(shell $(PYTHON) -c '$(BENCH_JSON); print(*bench["inc"])')
TIMESCALE       := $(shell $(PYTHON) -c '$(BENCH_JSON); print(bench.get("timescale") or "1ns/1ps")')
PERIOD_NS       := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: check-properties

# Revision A1's count saturation tests preload a count through the macro
# model, so they are built only here, with KVA_COUNT_BACKDOOR
PROPERTY_DEFINES ?=
PROPERTY_LOGS    ?= $(LOGS)

check-properties: SIM = $(dir $(PROPERTY_LOGS))properties
check-properties:
	@rm -rf $(SIM) && mkdir -p $(SIM) $(PROPERTY_LOGS)
	@$(PYTHON) -c '$(BENCH_JSON); print(*bench["plusargs"], sep="\n")' > $(SIM)/runs.txt && [ -s $(SIM)/runs.txt ] \
	  || { echo "FAIL runs: no bench runs in $(DESIGN)"; echo "PROPERTIES FAIL"; exit 1; }
	@timeout 1800 $(VERILATOR) --binary --timing --assert -j 2 --timescale $(TIMESCALE) \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= $(PROPERTY_DEFINES) --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) --Mdir $(SIM)/obj -o bench -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=' \
	  $(addprefix -I,$(BENCH_INC) $(sort $(dir $(RTL) $(BENCH_FILES)))) \
	  $(RTL_CELL_MODELS) $(MACRO_MODELS) $(RTL) $(BENCH_FILES) $(PROPERTIES) > $(PROPERTY_LOGS)/check_properties.log 2>&1 \
	  || { tail -20 $(PROPERTY_LOGS)/check_properties.log; echo "FAIL build"; echo "PROPERTIES FAIL"; exit 1; }
	@status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  timeout 120 $(SIM)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(PERIOD_NS) < /dev/null > "$(SIM)/$$name.log" 2>&1; \
	  code=$$?; \
	  cat "$(SIM)/$$name.log" >> $(PROPERTY_LOGS)/check_properties.log; \
	  error=$$(grep -m1 -E '%Error|BENCH FAIL' "$(SIM)/$$name.log"); \
	  last=$$(grep -v '^- ' "$(SIM)/$$name.log" | grep -v '^$$' | tail -1); \
	  if [ $$code -eq 124 ]; then echo "FAIL $$name: timed out after 120 s"; status=1; \
	  elif [ -n "$$error" ]; then echo "FAIL $$name: $$error"; status=1; \
	  elif [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "FAIL $$name: exit $$code, last line '$$last'"; status=1; \
	  else echo "PASS $$name"; fi; \
	done < $(SIM)/runs.txt; \
	[ $$status -eq 0 ] && echo "PROPERTIES PASS" || { echo "PROPERTIES FAIL"; exit 1; }

# ============================================================================
# Reset paths between the clock domains
# ============================================================================
# The RTL of the design description is read flat, at gate level, with the
# kit cells and macros as blackboxes. A register or clock gate of one clock
# whose output reaches a register of the other clock must not have the
# output of a reset synchronizer in the cone of its data, enable or
# synchronous reset, because that reset asserts at any time against the
# clock.
RESET_LOGS ?= $(LOGS)

.PHONY: check-reset-paths

check-reset-paths: NETLIST = $(dir $(RESET_LOGS))resets
check-reset-paths:
	@rm -rf $(NETLIST) && mkdir -p $(NETLIST) $(RESET_LOGS)
	@DESIGN_JSON=$(DESIGN) NETLIST_DIR=$(NETLIST) CELL_MODELS='$(RTL_CELL_MODELS) $(MACRO_MODELS)' \
	  timeout 900 $(YOSYS) -c tests/resets/netlist.tcl > $(NETLIST)/netlist.log 2>&1 \
	  || { tail -20 $(NETLIST)/netlist.log; echo "FAIL netlist"; echo "RESET PATHS FAIL"; exit 1; }
	@timeout 900 $(PYTHON) tests/resets/reset_paths.py $(DESIGN) $(NETLIST)/netlist.json 2>&1 | \
	  tee $(RESET_LOGS)/check_reset_paths.log; grep -q '^RESET PATHS PASS' $(RESET_LOGS)/check_reset_paths.log

# ============================================================================
# Protocol models
# ============================================================================
# Outside CI. The folder of the same name would otherwise make this target
# look current and run nothing.
.PHONY: model

model:
	$(MAKE) --no-print-directory -C model model

# ============================================================================
# Spare cells
# ============================================================================
# Writes the spare-cell map
.PHONY: check-spares

check-spares:
	@mkdir -p $(LOGS)
	CHECK_DB=$(FINAL) $(RUN_OR) flow/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log | grep -E '^(PASS|FAIL|ERROR|CHECK|spare map)'; \
	  grep -q '^CHECK PASS' $(LOGS)/check_spares.log

# ============================================================================
# Hand-off views
# ============================================================================
# LEVEL names the revision whose GDS, views and picture are made: kva (A0)
# from BUILD, or kva_a1 (A1) from A1_BUILD. The A1 database is the metal-only
# ECO of A0's and no stage rule here makes it, so it is taken as it stands.
LEVEL       ?= kva
A1_BUILD    ?= build/kva_a1
LEVEL_BUILD := $(if $(filter kva,$(LEVEL)),$(BUILD),$(if $(filter kva_a1,$(LEVEL)),$(A1_BUILD),$(error LEVEL is kva or kva_a1, not $(LEVEL))))
LEVEL_LOGS  := $(LEVEL_BUILD)/logs
LEVEL_ENV   := BUILD_DIR=$(LEVEL_BUILD) LEVEL=$(LEVEL)

# Each view reads the final database and is redone when its key changes. The
# kit has no layout for either macro, so both stay empty cells in the GDS.
# The platform's layer map is the one inside its technology file.
KLAYOUT     ?= klayout
VIEWS       := $(LEVEL_BUILD)/views
CELL_GDS    := $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
STREAM      := $(FLOW_HOME)/util/def2stream.py
GDS_EMPTY   := fakeram_256x64|fakeregfile_128x64
CORNERS     := slow typical fast
MODES       := func shift
VIEW_INPUTS := $(LEVEL_BUILD)/8_final.odb flow/views.tcl $(CONFIG)
SPEF_VIEWS  := $(foreach corner,$(CORNERS),$(VIEWS)/$(LEVEL)_$(corner).spef)
LIB_VIEWS   := $(foreach corner,$(CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib)
SDC_VIEWS   := $(foreach mode,$(MODES),$(VIEWS)/$(LEVEL)_$(mode).sdc)

.PHONY: gds views picture

gds:   $(LEVEL_BUILD)/8_final.gds
views: $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL).lef $(SPEF_VIEWS) $(LIB_VIEWS) $(SDC_VIEWS) $(VIEWS)/$(LEVEL)_spares.txt

$(VIEWS):
	mkdir -p $@ $(LEVEL_LOGS) $(LEVEL_BUILD)/reports

# Keys
$(LEVEL_BUILD)/8_final.gds.key: private KEY_EXTRA = $(CELL_GDS) $(STREAM) '$(GDS_EMPTY)'
$(LEVEL_BUILD)/8_final.gds.key: $(LEVEL_BUILD)/8_final.odb flow/gds.tcl flow/gds.py $(CONFIG) FORCE | $(VIEWS)
	$(HASH)
$(VIEWS)/$(LEVEL).v.key $(VIEWS)/$(LEVEL).lef.key $(VIEWS)/$(LEVEL)_spares.txt.key: $(VIEW_INPUTS) FORCE | $(VIEWS)
	$(HASH)
$(addsuffix .key,$(SPEF_VIEWS)): $(VIEW_INPUTS) FORCE | $(VIEWS)
	$(HASH)
$(addsuffix .key,$(LIB_VIEWS)): $(VIEWS)/$(LEVEL)_%.lib.key: $(VIEWS)/$(LEVEL)_%.spef $(VIEW_INPUTS) flow/constraints/kva_func.sdc /opt/signoff/sdc.tcl FORCE
	$(HASH)

# The SDC names its reference registers from the slow and fast corners
$(addsuffix .key,$(SDC_VIEWS)): $(VIEWS)/$(LEVEL)_%.sdc.key: $(VIEWS)/$(LEVEL)_slow.spef $(VIEWS)/$(LEVEL)_fast.spef $(VIEW_INPUTS) flow/constraints/kva_%.sdc /opt/signoff/sdc.tcl FORCE
	$(HASH)

# The macro list is anchored, so that any other cell without a layout fails
# the merge
define STREAM_GDS
	$(LEVEL_ENV) $(RUN_OR) flow/gds.tcl > $(LEVEL_LOGS)/8_gds.log 2>&1 || { tail -20 $(LEVEL_LOGS)/8_gds.log; exit 1; }
	GDS_ALLOW_EMPTY='^($(GDS_EMPTY))$$' timeout 3600 $(KLAYOUT) -zz -rd design_name=kva \
	  -rd in_def=$(LEVEL_BUILD)/gds/kva.def -rd in_files='$(CELL_GDS)' -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(LEVEL_BUILD)/gds/kva.lyt -rd out_file=$(LEVEL_BUILD)/gds/kva.gds \
	  -r $(STREAM) >> $(LEVEL_LOGS)/8_gds.log 2>&1 || { tail -20 $(LEVEL_LOGS)/8_gds.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py $(LEVEL_BUILD)/gds/kva.gds $(LEVEL_BUILD)/gds/kva.def '$(GDS_EMPTY)' > $(LEVEL_BUILD)/reports/gds_check.txt 2>&1 || \
	  { cat $(LEVEL_BUILD)/reports/gds_check.txt; exit 1; }
	mv $(LEVEL_BUILD)/gds/kva.gds $(LEVEL_BUILD)/8_final.gds
endef

$(LEVEL_BUILD)/8_final.gds: $(LEVEL_BUILD)/8_final.gds.key
	$(STREAM_GDS)

# The GDS of the final database as it stands, with no stage rebuilt, for a
# planted fault in a copy of the project that lacks the stage keys
.PHONY: gds-as-is
gds-as-is: | $(VIEWS)
	$(STREAM_GDS)

# One session a view, and a timing view one corner a session
$(VIEWS)/$(LEVEL).v: $(VIEWS)/$(LEVEL).v.key
	$(LEVEL_ENV) VIEW=netlist $(RUN_OR) flow/views.tcl > $(LEVEL_LOGS)/views_netlist.log 2>&1 || { tail -20 $(LEVEL_LOGS)/views_netlist.log; exit 1; }

$(VIEWS)/$(LEVEL).lef: $(VIEWS)/$(LEVEL).lef.key
	$(LEVEL_ENV) VIEW=lef $(RUN_OR) flow/views.tcl > $(LEVEL_LOGS)/views_lef.log 2>&1 || { tail -20 $(LEVEL_LOGS)/views_lef.log; exit 1; }

$(SPEF_VIEWS): $(VIEWS)/$(LEVEL)_%.spef: $(VIEWS)/$(LEVEL)_%.spef.key
	$(LEVEL_ENV) VIEW=spef CORNER=$* $(RUN_OR) flow/views.tcl > $(LEVEL_LOGS)/views_spef_$*.log 2>&1 || { tail -20 $(LEVEL_LOGS)/views_spef_$*.log; exit 1; }

$(LIB_VIEWS): $(VIEWS)/$(LEVEL)_%.lib: $(VIEWS)/$(LEVEL)_%.lib.key
	$(LEVEL_ENV) VIEW=lib CORNER=$* $(RUN_OR) flow/views.tcl > $(LEVEL_LOGS)/views_lib_$*.log 2>&1 || { tail -20 $(LEVEL_LOGS)/views_lib_$*.log; exit 1; }

$(SDC_VIEWS): $(VIEWS)/$(LEVEL)_%.sdc: $(VIEWS)/$(LEVEL)_%.sdc.key
	$(LEVEL_ENV) VIEW=sdc MODE=$* $(RUN_OR) flow/views.tcl > $(LEVEL_LOGS)/views_sdc_$*.log 2>&1 || { tail -20 $(LEVEL_LOGS)/views_sdc_$*.log; exit 1; }

# Spare cells of the revision, each free or used by an ECO
$(VIEWS)/$(LEVEL)_spares.txt: $(VIEWS)/$(LEVEL)_spares.txt.key
	$(LEVEL_ENV) VIEW=spares $(RUN_OR) flow/views.tcl > $(LEVEL_LOGS)/views_spares.log 2>&1 || { tail -20 $(LEVEL_LOGS)/views_spares.log; exit 1; }

# Placement density beside the signal wiring on M2 to M7, macros and pins in
# both, drawn from the final database
picture: $(LEVEL_BUILD)/8_final.odb | $(VIEWS)
	$(LEVEL_ENV) $(RUN_OR) flow/layout_picture.tcl > $(LEVEL_LOGS)/layout_picture.log 2>&1 || { tail -20 $(LEVEL_LOGS)/layout_picture.log; exit 1; }
	$(PYTHON_EXE) flow/layout_picture.py $(LEVEL_BUILD)/reports/layout_shapes.txt $(LEVEL_BUILD)/reports/$(LEVEL)_layout.png 800

# ============================================================================
# Layout XOR of A1 against A0
# ============================================================================
# A1 is a metal-only ECO, so every layer below V1 must equal A0's, flat. The
# layer numbers come from the kit's layer properties and the stack from its
# technology LEF. Both GDS files are judged as they stand.
XOR_REFERENCE    ?= $(BUILD)/8_final.gds
XOR_REVISION     ?= $(A1_BUILD)/8_final.gds
LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
TECH_LEF         := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: check-xor

check-xor:
	@mkdir -p $(LOGS)
	timeout 3600 $(PYTHON_EXE) flow/check_xor.py $(XOR_REFERENCE) $(XOR_REVISION) $(LAYER_PROPERTIES) $(TECH_LEF) 2>&1 | \
	  tee $(LOGS)/check_xor.log | grep -E '^(PASS|FAIL|XOR)'; grep -q '^XOR PASS' $(LOGS)/check_xor.log

# ============================================================================
# Revision A1
# ============================================================================
# A1 is a metal-only ECO on A0's final database. Its sources are a copy of
# rtl/, tb/, model/, the interface document and design.json with every
# eco/kva_a1_*.patch applied, so rtl/ keeps building A0. The patched RTL is
# synthesized for the equivalence check only, since the layout comes from
# A0's spares.
A1_BASE     ?= $(BUILD)/8_final.odb
A1_BASE_DEF ?= $(basename $(A1_BASE)).def
A1_SPEF     ?= $(dir $(A1_BASE))7_4_swap.spef
A1_SRC      := $(A1_BUILD)/src
A1_LOGS     := $(A1_BUILD)/logs
A1_PATCHES  := $(sort $(wildcard eco/kva_a1_*.patch))
A1_COPIED   := $(sort $(shell find rtl tb model -type f)) doc/interface.rst $(DESIGN)
A1_DESIGN   := $(A1_BUILD)/design.json
A1_ECO      := flow/eco_a1.tcl flow/eco_a1_vias.tcl flow/eco_a1_route.tcl flow/eco_a1_corners.py flow/eco_a1_splice.py flow/eco_a1_final.tcl

A1_HASH = @mkdir -p $(A1_LOGS) $(A1_BUILD)/reports && \
  { sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo $(KEY_EXTRA); } | sha256sum > $@.new && \
  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: a1-sources a1-synth a1-eco a1-gds

a1-sources: $(A1_DESIGN)
a1-synth:   $(A1_BUILD)/1_synth.v
a1-eco:     $(A1_BUILD)/8_final.odb

# Keys
$(A1_BUILD)/src.key: private KEY_EXTRA = $(A1_COPIED) $(A1_PATCHES)
$(A1_BUILD)/src.key: $(A1_COPIED) $(A1_PATCHES) flow/design_a1.py FORCE
	$(A1_HASH)
$(A1_BUILD)/1_synth.key: $(A1_BUILD)/src.key $(A1_DESIGN) flow/synth.tcl $(CONFIG) FORCE
	$(A1_HASH)
$(A1_BUILD)/8_final.key: $(A1_BASE) $(A1_SPEF) $(A1_BASE_DEF) $(A1_ECO) $(SDC) $(CONFIG) FORCE
	$(A1_HASH)

# Sources. The patches apply in name order, and one that fails stops the
# target.
$(A1_DESIGN): $(A1_BUILD)/src.key
	rm -rf $(A1_SRC) && mkdir -p $(A1_SRC)/doc
	cp -r rtl tb model $(A1_SRC)/
	cp doc/interface.rst $(A1_SRC)/doc/
	cp $(DESIGN) $(A1_SRC)/design.json
	@for patch in $(A1_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s -d $(A1_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) flow/design_a1.py $(A1_SRC) $@

$(A1_BUILD)/1_synth.v: $(A1_BUILD)/1_synth.key
	BUILD_DIR=$(A1_BUILD) DESIGN_JSON=$(A1_DESIGN) timeout 3600 $(YOSYS) -c flow/synth.tcl > $(A1_LOGS)/1_synth.log 2>&1 || \
	  { tail -20 $(A1_LOGS)/1_synth.log; exit 1; }

# ECO in four steps: the netlist edit on A0's database, the route of the
# changed nets in a scratch session with every other wire held, the splice
# of their wiring into the patched DEF, and the final database from it. The
# router does not see corner spacing to held wires, so each route is
# checked for it, and the next pass reroutes the held nets that break it
# with the changed ones (or keeps out of the corners of wires that must
# stay), at most six passes. A router violation against a held net that
# may move sends that net into the next pass too.
$(A1_BUILD)/8_final.odb: $(A1_BUILD)/8_final.key
	@rm -rf $@ $(A1_BUILD)/eco && mkdir -p $(A1_BUILD)/eco
	A1_BUILD=$(A1_BUILD) A1_BASE=$(A1_BASE) A1_SPEF=$(A1_SPEF) $(RUN_OR) flow/eco_a1.tcl > $(A1_LOGS)/8_eco_edit.log 2>&1 || \
	  { tail -20 $(A1_LOGS)/8_eco_edit.log; exit 1; }
	@for pass in 1 2 3 4 5 6; do \
	  A1_BUILD=$(A1_BUILD) $(RUN_OR) flow/eco_a1_route.tcl > $(A1_LOGS)/8_eco_route_$$pass.log 2>&1 || \
	    { tail -20 $(A1_LOGS)/8_eco_route_$$pass.log; exit 1; }; \
	  $(PYTHON_EXE) flow/eco_a1_corners.py $(A1_BUILD)/eco > $(A1_LOGS)/8_eco_corners_$$pass.log 2>&1 || \
	    { tail -20 $(A1_LOGS)/8_eco_corners_$$pass.log; exit 1; }; \
	  echo "pass $$pass: $$(grep -h 'router violations' $(A1_LOGS)/8_eco_route_$$pass.log)"; \
	  echo "pass $$pass: $$(tail -1 $(A1_LOGS)/8_eco_corners_$$pass.log)"; \
	  [ -s $(A1_BUILD)/eco/corner_violations.txt ] || [ -s $(A1_BUILD)/eco/route_violations.txt ] || exit 0; \
	done; echo "eco_a1_route: corner spacing or router violations left after 6 passes"; exit 1
	$(PYTHON) flow/eco_a1_splice.py $(A1_BUILD)/eco > $(A1_LOGS)/8_eco_splice.log 2>&1 || \
	  { tail -20 $(A1_LOGS)/8_eco_splice.log; exit 1; }
	A1_BUILD=$(A1_BUILD) A1_BASE_DEF=$(A1_BASE_DEF) PYTHON=$(PYTHON) $(RUN_OR) flow/eco_a1_final.tcl > $(A1_LOGS)/8_eco_final.log 2>&1 || \
	  { tail -20 $(A1_LOGS)/8_eco_final.log; rm -f $@; exit 1; }
	@grep -E '^eco_a1:' $(A1_LOGS)/8_eco_edit.log $(A1_LOGS)/8_eco_final.log | cut -d: -f2-

# The bound properties on every A1 bench run, the saturation tests included
.PHONY: check-properties-a1

check-properties-a1: a1-sources
	$(MAKE) --no-print-directory check-properties DESIGN=$(A1_DESIGN) PROPERTY_LOGS=$(A1_LOGS) PROPERTY_DEFINES=-DKVA_COUNT_BACKDOOR

# The reset paths of the patched RTL
.PHONY: check-reset-paths-a1

check-reset-paths-a1: a1-sources
	$(MAKE) --no-print-directory check-reset-paths DESIGN=$(A1_DESIGN) RESET_LOGS=$(A1_LOGS)

# The GDS, views and picture of A1 are the hand-off rules with LEVEL=kva_a1
a1-gds: a1-eco
	$(MAKE) --no-print-directory gds LEVEL=kva_a1
