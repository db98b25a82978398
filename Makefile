# ------------------------------------------------------------------
# Makefile  Build, layout and check targets of the korcula chip
# ------------------------------------------------------------------

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

DESIGN_JSON ?= design.json
FLOW_DIR    ?= build/flow/korcula
FLOW_SDC    ?= constraints/korcula_func.sdc

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
# The layout is timed in the functional mode; these are its constraints.
FLOW_SDC_FILES = $(FLOW_SDC) constraints/korcula_functional.sdc constraints/korcula_common.sdc
# Hold is repaired in the capture mode too, which covers the shift paths.
TEST_SDC_FILES = constraints/korcula_capture.sdc constraints/korcula_test.sdc
FLOW_COMMON = flow/korcula_setup.tcl flow/korcula_views.tcl flow/korcula_clock_targets.tcl $(FLOW_SDC_FILES) $(TEST_SDC_FILES) tools/tools.mk $(PNR_HOOKS)

export KORCULA_OUT     = $(FLOW_DIR)
export KORCULA_SDC     = $(FLOW_SDC)
export KORCULA_NETLIST = $(FLOW_DIR)/synth.v

# ------------------------------------------------------------------ content stamps
# Each stage runs when the content of its inputs changes, not their dates.
# A stamp holds the inputs' hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage log must not show a constraint that matched nothing.
define no_unmatched
	@if grep -E '$(UNMATCHED_PATTERN)' $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

.PHONY: FORCE synth floorplan scan pdn place stitch spares cts groute route eco report pictures flow-ci check-floorplan \
        check-floorplan-fails check-layout check-scan-fails early clean-flow

# ------------------------------------------------------------------ synthesis
$(FLOW_DIR)/synth.stamp: $(RTL_FILES) $(FLOW_SDC_FILES) tools/korcula_synth.tcl tools/tools.mk FORCE
	$(stamp)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	$(SYNTH_RUN) $@ $(FLOW_DIR) $(FLOW_SDC) $(RTL_FILES) > $(FLOW_DIR)/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/synth.log; exit 1)
	$(call no_unmatched,$(FLOW_DIR)/synth.log)

synth: $(FLOW_DIR)/synth.v

# ------------------------------------------------------------------ layout stages
# stage NAME, PREVIOUS RESULT, SCRIPTS
define layout_stage
$(FLOW_DIR)/$(1).stamp: $(2) $(3) $(FLOW_COMMON) FORCE
	$$(stamp)

$(FLOW_DIR)/$(1).def: $(FLOW_DIR)/$(1).stamp
	$$(PNR_RUN) flow/korcula_$(word 2,$(subst _, ,$(1))).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -20 $(FLOW_DIR)/$(1).log; exit 1)
	$$(call no_unmatched,$(FLOW_DIR)/$(1).log)
endef

$(eval $(call layout_stage,1_floorplan,$(FLOW_DIR)/synth.v,flow/korcula_floorplan.tcl flow/korcula_pads.tcl flow/korcula_macros.tcl))
$(eval $(call layout_stage,2_scan,$(FLOW_DIR)/1_floorplan.def,flow/korcula_scan.tcl))
$(eval $(call layout_stage,3_pdn,$(FLOW_DIR)/2_scan.def,flow/korcula_pdn.tcl))
$(eval $(call layout_stage,4_place,$(FLOW_DIR)/3_pdn.def,flow/korcula_place.tcl))

$(eval $(call layout_stage,5_stitch,$(FLOW_DIR)/4_place.def,flow/korcula_stitch.tcl))
$(eval $(call layout_stage,6_spares,$(FLOW_DIR)/5_stitch.def,flow/korcula_spares.tcl))
$(eval $(call layout_stage,7_cts,$(FLOW_DIR)/6_spares.def,flow/korcula_cts.tcl flow/korcula_clocks.tcl))
$(eval $(call layout_stage,8_groute,$(FLOW_DIR)/7_cts.def,flow/korcula_groute.tcl))
$(eval $(call layout_stage,9_route,$(FLOW_DIR)/8_groute.def,flow/korcula_route.tcl))
$(eval $(call layout_stage,10_eco,$(FLOW_DIR)/9_route.def,flow/korcula_eco.tcl flow/korcula_clocks.tcl))

# Final timing of the routed layout at both corners, from extracted
# parasitics, in the functional mode and for hold in the capture mode.
$(FLOW_DIR)/report.stamp: $(FLOW_DIR)/10_eco.def flow/korcula_report.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/final_timing.log: $(FLOW_DIR)/report.stamp
	$(PNR_RUN) flow/korcula_report.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	$(call no_unmatched,$@)

floorplan: $(FLOW_DIR)/1_floorplan.def
scan: $(FLOW_DIR)/2_scan.def
pdn: $(FLOW_DIR)/3_pdn.def
place: $(FLOW_DIR)/4_place.def
stitch: $(FLOW_DIR)/5_stitch.def
spares: $(FLOW_DIR)/6_spares.def
cts: $(FLOW_DIR)/7_cts.def
groute: $(FLOW_DIR)/8_groute.def
route: $(FLOW_DIR)/9_route.def
eco: $(FLOW_DIR)/10_eco.def
report: $(FLOW_DIR)/final_timing.log

# ------------------------------------------------------------------ pictures
# The drawing is cut to 16 colours, which keeps a placement under 100 kB.
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/korcula_picture.tcl flow/korcula_views.tcl
	KORCULA_DEF=$< KORCULA_PNG=$(FLOW_DIR)/$*.full.png $(OPENROAD_RUN) flow/korcula_picture.tcl > $(FLOW_DIR)/$*.png.log 2>&1
	convert $(FLOW_DIR)/$*.full.png +dither -colors 16 -define png:compression-level=9 $@

# Routed stages show their wires and grid too; 32 colours keep the
# layers apart and the picture under 300 kB.
$(FLOW_DIR)/%.routed.png: $(FLOW_DIR)/%.def flow/korcula_routed_picture.tcl flow/korcula_views.tcl
	KORCULA_DEF=$< KORCULA_PNG=$(FLOW_DIR)/$*.routed.full.png $(OPENROAD_RUN) flow/korcula_routed_picture.tcl > $(FLOW_DIR)/$*.routed.png.log 2>&1
	convert $(FLOW_DIR)/$*.routed.full.png +dither -colors 32 -define png:compression-level=9 $@

# A detail of the routed layout: the mouth of the upper capture channel,
# where the address pins of two SRAMs face each other.
DETAIL_AREA ?= 560 1380 660 1480

$(FLOW_DIR)/%.detail.png: $(FLOW_DIR)/%.def flow/korcula_routed_picture.tcl flow/korcula_views.tcl
	KORCULA_DEF=$< KORCULA_AREA="$(DETAIL_AREA)" KORCULA_PNG=$(FLOW_DIR)/$*.detail.full.png \
	  $(OPENROAD_RUN) flow/korcula_routed_picture.tcl > $(FLOW_DIR)/$*.detail.png.log 2>&1
	convert $(FLOW_DIR)/$*.detail.full.png +dither -colors 32 -define png:compression-level=9 $@

# The global-route congestion of a placed stage, routed again by the
# open tool's global router with the flow's layers and adjustments, in
# 16 colours.
$(FLOW_DIR)/%.congestion.png: $(FLOW_DIR)/%.def flow/korcula_congestion_picture.tcl flow/korcula_setup.tcl flow/korcula_views.tcl
	KORCULA_DEF=$< KORCULA_PNG=$(FLOW_DIR)/$*.congestion.full.png \
	  $(OPENROAD_RUN) flow/korcula_congestion_picture.tcl > $(FLOW_DIR)/$*.congestion.png.log 2>&1
	@grep -E 'GRT-0018|Total ' $(FLOW_DIR)/$*.congestion.png.log
	convert $(FLOW_DIR)/$*.congestion.full.png +dither -colors 16 -define png:compression-level=9 $@

pictures: $(FLOW_DIR)/1_floorplan.png $(FLOW_DIR)/4_place.png $(FLOW_DIR)/8_groute.congestion.png \
          $(FLOW_DIR)/10_eco.routed.png $(FLOW_DIR)/10_eco.detail.png

# ------------------------------------------------------------------ checks
CHECK_FLOORPLAN = KORCULA_DEF=$(1) $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/5_stitch.def
	$(call CHECK_FLOORPLAN,$<) 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

# The check must reject a placed layout with a macro moved into the kept
# corner and a bank turned away from the engine.
check-floorplan-fails: $(FLOW_DIR)/4_place.def
	KORCULA_DEF=$< KORCULA_BAD_DEF=$(FLOW_DIR)/bad_floorplan.def \
	  $(OPENROAD_RUN) tests/cases/bad_floorplan.tcl > $(FLOW_DIR)/bad_floorplan.log 2>&1
	@if $(call CHECK_FLOORPLAN,$(FLOW_DIR)/bad_floorplan.def) > $(FLOW_DIR)/check_bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -E '^FAIL kept_corner' $(FLOW_DIR)/check_bad_floorplan.log
	@grep -E '^FAIL macros .*pins face north \(planned south\)' $(FLOW_DIR)/check_bad_floorplan.log
	@grep -E '^FAIL pads .*IOVDD .*u_pad_iovdd_east_0 0\.0/' $(FLOW_DIR)/check_bad_floorplan.log
	@grep -E '^FAIL pads .*corner cell.*u_pad_vdd_east 0\.0,' $(FLOW_DIR)/check_bad_floorplan.log

# The stitched and routed layouts, and a stitched one whose chain 0 has a
# falling-edge flop behind a rising-edge one, which the check must reject.
check-layout: $(FLOW_DIR)/10_eco.def
	$(call CHECK_FLOORPLAN,$<) 2>&1 | tee $(FLOW_DIR)/check_layout.log

check-scan-fails: $(FLOW_DIR)/5_stitch.def
	KORCULA_DEF=$< KORCULA_BAD_DEF=$(FLOW_DIR)/bad_scan_chain.def \
	  $(OPENROAD_RUN) tests/cases/bad_scan_chain.tcl > $(FLOW_DIR)/bad_scan_chain.log 2>&1
	@if $(call CHECK_FLOORPLAN,$(FLOW_DIR)/bad_scan_chain.def) > $(FLOW_DIR)/check_bad_scan_chain.log 2>&1; then \
	  echo "check_floorplan passed a misordered scan chain"; exit 1; fi
	@grep -E '^FAIL scan .*falling-edge .* after a rising-edge flop' $(FLOW_DIR)/check_bad_scan_chain.log

# Synthesis through placement and scan stitching, with the constraint,
# floorplan and scan checks.
flow-ci: $(FLOW_DIR)/5_stitch.def check-floorplan check-floorplan-fails check-scan-fails
	@if [ -s $(FLOW_DIR)/4_place_unconstrained.txt ]; then \
	  cat $(FLOW_DIR)/4_place_unconstrained.txt; echo "unconstrained endpoints"; exit 1; fi

early: $(FLOW_DIR)/5_stitch.def
	$(SIGNOFF) run signoff/korcula.toml --early $< --out $(FLOW_DIR)/early -j $(THREADS)

clean-flow:
	rm -rf $(FLOW_DIR)

# ==================================================================
# Verification: unit benches, equivalence, reset, scan shift and CI
# ==================================================================

include tools/verif.mk

VERILATOR ?= verilator
VERIF_DIR ?= build/verif
KIT_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: unit netlist equiv equiv-fails reset-check reset-check-rtl reset-check-netlist ring-reset-check-rtl \
        reset-check-fails scan-shift scan-shift-fails scan-shift-stand-in ci signoff-function

# ------------------------------------------------------------------ unit benches
UNIT_DIR     = $(VERIF_DIR)/unit
UNIT_BENCHES = $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))

# Kit cells of the RTL come from the project's own models, the SRAM
# macros from the testbench's. The BIST bench plants its faults through
# SRAM models of its own.
UNIT_PACKAGES = rtl/korcula_pkg.sv tb/korcula_model_pkg.sv
UNIT_SEARCH   = -y rtl -y tests/models -y tb/models
UNIT_SEARCH_mbist_tb = -y rtl -y tests/models -y tests/models/mbist
UNIT_MODELS   = $(wildcard rtl/*.sv tests/models/*.v tests/models/mbist/*.v tb/models/*.v)

.PHONY: $(addprefix unit-,$(UNIT_BENCHES))

$(UNIT_DIR)/%/bench: tests/unit/%.sv $(UNIT_PACKAGES) $(UNIT_MODELS)
	@mkdir -p $(dir $@)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $* -Mdir $(dir $@)obj -o ../bench +libext+.sv+.v \
	  $(or $(UNIT_SEARCH_$*),$(UNIT_SEARCH)) $(UNIT_PACKAGES) $< > $(dir $@)build.log 2>&1 \
	  || (tail -30 $(dir $@)build.log; exit 1)

# A bench passes when its last count line reports no failure.
define count_line
	@result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -1); \
	  echo "$(2): $${result:-no count line}"; \
	  [[ $$result =~ ^[0-9]+\ passed,\ 0\ failed$$ ]]
endef

$(addprefix unit-,$(UNIT_BENCHES)): unit-%: $(UNIT_DIR)/%/bench
	$< > $(UNIT_DIR)/$*/run.log 2>&1 || (tail -20 $(UNIT_DIR)/$*/run.log; exit 1)
	$(call count_line,$(UNIT_DIR)/$*/run.log,$*)

unit: $(addprefix unit-,$(UNIT_BENCHES))

# ------------------------------------------------------------------ netlists
# The last layout of CI's flow, and the layout with stitched chains,
# written as Verilog. LAST_DEF moves on as CI's flow grows.
LAST_DEF ?= $(FLOW_DIR)/5_stitch.def
SCAN_DEF ?= $(FLOW_DIR)/5_stitch.def
NETLIST  ?= $(VERIF_DIR)/netlist.v

$(VERIF_DIR)/netlist.v: $(LAST_DEF) scripts/write_netlist.tcl
$(VERIF_DIR)/stitched.v: $(SCAN_DEF) scripts/write_netlist.tcl

$(VERIF_DIR)/netlist.v $(VERIF_DIR)/stitched.v:
	@mkdir -p $(dir $@)
	KORCULA_DEF=$< KORCULA_NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(basename $@).log 2>&1 \
	  || (tail -20 $(basename $@).log; exit 1)

netlist: $(NETLIST)

# ------------------------------------------------------------------ equivalence
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS  ?= 6

equiv: $(NETLIST)
	$(EQUIV_RUN) $(NETLIST) $(VERIF_DIR)/equiv $(EQUIV_BUDGET_S) $(EQUIV_THREADS) $(RTL_FILES)

# The check must reject the same netlist with one gate changed.
equiv-fails: $(NETLIST)
	python3 tests/cases/bad_netlist.py $(NETLIST) $(VERIF_DIR)/bad_netlist.v
	@if $(EQUIV_RUN) $(VERIF_DIR)/bad_netlist.v $(VERIF_DIR)/equiv_bad $(EQUIV_BUDGET_S) $(EQUIV_THREADS) \
	  $(RTL_FILES) > $(VERIF_DIR)/equiv_bad.log 2>&1; then \
	  echo "equivalence passed a netlist with a changed gate"; exit 1; fi
	@grep -E 'NOT-EQUIVALENT' $(VERIF_DIR)/equiv_bad.log

# ------------------------------------------------------------------ four-state reset
# The RTL takes the project's kit cell models, a netlist the kit's own.
RESET_DIR     = $(VERIF_DIR)/reset
RESET_NETLIST ?= $(NETLIST)
SIM_MODELS    = tests/models/*.v tb/models/*.v
NETLIST_MODELS = $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
                 tests/models/sg13g2_IOPadIn.v tests/models/sg13g2_IOPadOut16mA.v tb/models/*.v

reset-check-rtl:
	@mkdir -p $(RESET_DIR)/rtl
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) tests/chip/reset_tb.sv > $(RESET_DIR)/rtl/files.f
	$(SIM_RUN) reset_tb $(RESET_DIR)/rtl/files.f $(RESET_DIR)/rtl/sim.log $(SIM_THREADS) rtl
	$(call count_line,$(RESET_DIR)/rtl/sim.log,reset RTL)

reset-check-netlist: $(RESET_NETLIST)
	@mkdir -p $(RESET_DIR)/netlist
	printf '%s\n' $(RESET_NETLIST) $(NETLIST_MODELS) tests/chip/reset_tb.sv > $(RESET_DIR)/netlist/files.f
	$(SIM_RUN) reset_tb $(RESET_DIR)/netlist/files.f $(RESET_DIR)/netlist/sim.log $(SIM_THREADS) netlist
	$(call count_line,$(RESET_DIR)/netlist/sim.log,reset netlist)

reset-check: reset-check-rtl reset-check-netlist

# Ring writes and reads across rst_n, at the chip's pins, with the
# transmitter of the testbench.
RING_RESET_DIR = $(VERIF_DIR)/ring_reset

ring-reset-check-rtl:
	@mkdir -p $(RING_RESET_DIR)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) tb/korcula_bench_pkg.sv tests/chip/ring_reset_tb.sv > $(RING_RESET_DIR)/files.f
	$(SIM_RUN) ring_reset_tb $(RING_RESET_DIR)/files.f $(RING_RESET_DIR)/sim.log $(SIM_THREADS) rtl
	$(call count_line,$(RING_RESET_DIR)/sim.log,ring reset RTL)

# The check must fail on a copy of the RTL in which one output register
# has lost its reset.
reset-check-fails:
	rm -rf $(RESET_DIR)/bad
	mkdir -p $(RESET_DIR)/bad
	cp -r rtl $(RESET_DIR)/bad/
	cd $(RESET_DIR)/bad && patch -s -p1 < $(CURDIR)/tests/cases/drop_sym_valid_reset.patch
	printf '%s\n' $(addprefix $(RESET_DIR)/bad/,$(RTL_FILES)) $(SIM_MODELS) tests/chip/reset_tb.sv \
	  > $(RESET_DIR)/bad/files.f
	@if $(SIM_RUN) reset_tb $(RESET_DIR)/bad/files.f $(RESET_DIR)/bad/sim.log $(SIM_THREADS) rtl > /dev/null; then \
	  echo "the reset check passed an RTL with a register left unreset"; exit 1; fi
	@grep -m 1 -E '^FAIL .*sym_valid unknown' $(RESET_DIR)/bad/sim.log

# ------------------------------------------------------------------ scan shift
# The stitching stage writes the chain order beside its layout.
# scan-shift-stand-in tests the bench on chains stitched by name.
SCAN_DIR     ?= $(VERIF_DIR)/scan
SCAN_NETLIST ?= $(VERIF_DIR)/stitched.v
SCAN_CHAINS  ?= $(FLOW_DIR)/scan_chains.txt

define scan_files
	@mkdir -p $(1)
	python3 tests/chip/scan_probes.py $(2) $(SCAN_NETLIST) $(1)/scan_probes.svh
	printf '%s\n' -I $(1) $(SCAN_NETLIST) $(NETLIST_MODELS) tests/chip/scan_shift_tb.sv > $(1)/files.f
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_files,$(SCAN_DIR)/good,$(SCAN_CHAINS))
	$(SIM_RUN) scan_shift_tb $(SCAN_DIR)/good/files.f $(SCAN_DIR)/good/sim.log $(SIM_THREADS) netlist
	@grep -E '^chain [0-9]: the one' $(SCAN_DIR)/good/sim.log
	$(call count_line,$(SCAN_DIR)/good/sim.log,scan shift)

# The bench must fail on a chain file with two entries swapped.
scan-shift-fails: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)/swapped
	python3 tests/cases/swap_chain_entries.py $(SCAN_CHAINS) $(SCAN_DIR)/swapped/scan_chains.txt
	$(call scan_files,$(SCAN_DIR)/swapped,$(SCAN_DIR)/swapped/scan_chains.txt)
	@if $(SIM_RUN) scan_shift_tb $(SCAN_DIR)/swapped/files.f $(SCAN_DIR)/swapped/sim.log $(SIM_THREADS) \
	  netlist > /dev/null; then \
	  echo "the scan shift bench passed a chain file with two entries swapped"; exit 1; fi
	@grep -m 2 -E '^pattern: chain 1 position (10|20) holds' $(SCAN_DIR)/swapped/sim.log

STAND_IN_DIR = $(VERIF_DIR)/scan_stand_in

# The stand-in chains, and the same with one link broken, on which the
# bench must fail.
scan-shift-stand-in: $(NETLIST)
	@mkdir -p $(STAND_IN_DIR)/broken
	python3 tests/cases/stand_in_chains.py $(NETLIST) $(STAND_IN_DIR)/stitched.v $(STAND_IN_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift scan-shift-fails SCAN_DIR=$(STAND_IN_DIR) \
	  SCAN_NETLIST=$(STAND_IN_DIR)/stitched.v SCAN_CHAINS=$(STAND_IN_DIR)/scan_chains.txt
	python3 tests/cases/stand_in_chains.py $(NETLIST) $(STAND_IN_DIR)/broken/stitched.v \
	  $(STAND_IN_DIR)/broken/scan_chains.txt broken
	@if $(MAKE) --no-print-directory scan-shift SCAN_DIR=$(STAND_IN_DIR)/broken \
	  SCAN_NETLIST=$(STAND_IN_DIR)/broken/stitched.v SCAN_CHAINS=$(STAND_IN_DIR)/broken/scan_chains.txt \
	  > $(STAND_IN_DIR)/broken.log 2>&1; then \
	  echo "the scan shift bench passed a chain with a broken link"; exit 1; fi
	@grep -E '^chain 2: the one came out after' $(STAND_IN_DIR)/broken/good/sim.log

# ------------------------------------------------------------------ CI
SIGNOFF_DIR = $(VERIF_DIR)/signoff

signoff-function:
	$(SIGNOFF) run signoff/korcula.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function -j $(THREADS)

# Steps run in order and the first failure ends the run. The floorplan
# check runs inside flow-ci.
CI_STEPS = signoff-function unit flow-ci equiv reset-check ring-reset-check-rtl scan-shift early

ci:
	@for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  echo "ci: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed after $$((SECONDS - start)) s"; exit 1; }; \
	  echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	done

# ==================================================================
# Finishing, GDS, hand-off views and the layout's own checks
# ==================================================================

# FINISH_IN is the routed database that the finishing stage starts
# from. The GDS work files (seal ring, keep-outs, fill)
# stay in FINISH_WORK.
FINISH_IN   ?= $(FLOW_DIR)/10_eco.odb
FINISH_WORK ?= build/finish
HANDOFF_DIR ?= build/handoff
MAP_COPIES  ?= doc/maps
CHECK_DEF   ?= $(FLOW_DIR)/final.def
START_DEF   ?= $(FLOW_DIR)/1_floorplan.def
KLAYOUT     ?= klayout
FILL_THREADS ?= 6

KIT_REF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: finish straps gds handoff layout-checks layout-checks-fail scan-shift-final equiv-final reset-check-final \
        check-decap check-decap-fails check-spares check-spares-fails \
        check-utilization check-utilization-fails check-port-clocks check-port-clocks-fails \
        check-gate-enables check-gate-enables-fails

# ------------------------------------------------------------------ finishing stage
$(FLOW_DIR)/final.stamp: $(FINISH_IN:.odb=.def) flow/korcula_finish.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.stamp
	KORCULA_FINISH_IN=$(FINISH_IN) $(PNR_RUN) flow/korcula_finish.tcl > $(FLOW_DIR)/final.log 2>&1 || (tail -20 $(FLOW_DIR)/final.log; exit 1)
	$(call no_unmatched,$(FLOW_DIR)/final.log)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.def

finish: $(FLOW_DIR)/final.def

# The grid stage's report of every strap from a core supply pad to the
# core ring, by pad cell.
straps: $(FLOW_DIR)/3_pdn.def
	@grep -E 'straps|^ *cell' $(FLOW_DIR)/straps.txt

# ------------------------------------------------------------------ GDS
# The cells' layouts are the kit's (the bond pad's is the flow
# platform's, as is the layer map). The seal ring comes from the kit's
# generator at the die's size, and fill is added last.
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
           $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
           $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
           $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
            $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
            $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
            $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/korcula_gds.py flow/korcula_fill.drc
	@mkdir -p $(FINISH_WORK)
	read width height < <(python3 flow/korcula_gds.py die --def $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$width -rd height=$$height \
	  -rd output=$(abspath $(FINISH_WORK))/sealring.gds > $(FINISH_WORK)/sealring.log 2>&1
	python3 flow/korcula_gds.py merge --def $< $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --layer-map $(PLATFORM_DIR)/sg13g2.map --seal-ring $(FINISH_WORK)/sealring.gds \
	  --keepout $(FINISH_WORK)/keepout.gds --output $(FINISH_WORK)/unfilled.gds > $(FINISH_WORK)/merge.log 2>&1 \
	  || (grep -v 'No mapping' $(FINISH_WORK)/merge.log | tail -20; exit 1)
	$(KLAYOUT) -b -r flow/korcula_fill.drc -rd input=$(FINISH_WORK)/unfilled.gds -rd keepout=$(FINISH_WORK)/keepout.gds \
	  -rd output=$(FINISH_WORK)/fill.gds -rd threads=$(FILL_THREADS) > $(FINISH_WORK)/fill.log 2>&1 \
	  || (tail -20 $(FINISH_WORK)/fill.log; exit 1)
	python3 flow/korcula_gds.py fill --design $(FINISH_WORK)/unfilled.gds --fill $(FINISH_WORK)/fill.gds --output $@

gds: $(FLOW_DIR)/final.gds

# ------------------------------------------------------------------ hand-off views
# Each view is written in a session of its own: each corner's SPEF at
# that corner's RC corner, each corner's Liberty from its own SPEF with
# only that corner's libraries loaded, and each mode's SDC. A view is
# written again only when the hashes of its inputs change. The maps also
# go to their committed copies.
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func mbist shift capture
HANDOFF_TOP     = $(HANDOFF_DIR)/korcula_chip
HANDOFF_RUN     = KORCULA_HANDOFF_DB=$(FLOW_DIR)/final.odb KORCULA_HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/korcula_handoff.tcl
HANDOFF_SCRIPTS = flow/korcula_handoff.tcl flow/korcula_views.tcl
RC_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules

HANDOFF_VIEWS = $(HANDOFF_TOP).gds $(HANDOFF_TOP).lef $(HANDOFF_TOP).v $(HANDOFF_TOP)_pg.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).spef $(HANDOFF_TOP)_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)_$(mode).sdc) \
                $(HANDOFF_DIR)/pad_map.txt $(HANDOFF_DIR)/spare_cells.txt

$(HANDOFF_TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# LEF and netlists
$(HANDOFF_DIR)/views.stamp: $(FLOW_DIR)/final.def $(HANDOFF_SCRIPTS) FORCE
	$(stamp)

$(HANDOFF_TOP).lef $(HANDOFF_TOP).v $(HANDOFF_TOP)_pg.v &: $(HANDOFF_DIR)/views.stamp
	KORCULA_HANDOFF_PART=views $(HANDOFF_RUN) > $(HANDOFF_DIR)/views.log 2>&1 || (tail -20 $(HANDOFF_DIR)/views.log; exit 1)

# Parasitics and Liberty of each corner. The parasitics are extracted by
# the open tool, as in sign-off: from the same rules the router's own
# extraction gives 5% more on the core's nets and 1.6 pF on each net
# through a bond pad, which the open tool leaves without parasitics.
#
# handoff_corner CORNER
define handoff_corner
$(HANDOFF_DIR)/spef_$(1).stamp: $(FLOW_DIR)/final.def flow/korcula_parasitics.tcl flow/korcula_views.tcl $(RC_RULES) FORCE
	$$(stamp)

$(HANDOFF_TOP)_$(1).spef: $(HANDOFF_DIR)/spef_$(1).stamp
	KORCULA_DEF=$(FLOW_DIR)/final.def KORCULA_CORNER=$(1) KORCULA_SPEF=$$@ \
	  $$(OPENROAD_RUN) flow/korcula_parasitics.tcl > $(HANDOFF_DIR)/spef_$(1).log 2>&1 || (tail -20 $(HANDOFF_DIR)/spef_$(1).log; exit 1)
	@grep '^korcula:' $(HANDOFF_DIR)/spef_$(1).log

$(HANDOFF_DIR)/liberty_$(1).stamp: $(HANDOFF_TOP)_$(1).spef $(FLOW_DIR)/final.def $(HANDOFF_SCRIPTS) $(FLOW_SDC_FILES) FORCE
	$$(stamp)

$(HANDOFF_TOP)_$(1).lib: $(HANDOFF_DIR)/liberty_$(1).stamp
	KORCULA_HANDOFF_PART="corner $(1)" $$(HANDOFF_RUN) > $(HANDOFF_DIR)/liberty_$(1).log 2>&1 || (tail -20 $(HANDOFF_DIR)/liberty_$(1).log; exit 1)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# handoff_mode MODE
define handoff_mode
$(HANDOFF_DIR)/sdc_$(1).stamp: $(FLOW_DIR)/final.def $(HANDOFF_SCRIPTS) $(wildcard constraints/*.sdc) FORCE
	$$(stamp)

$(HANDOFF_TOP)_$(1).sdc: $(HANDOFF_DIR)/sdc_$(1).stamp
	KORCULA_HANDOFF_PART="mode $(1)" $$(HANDOFF_RUN) > $(HANDOFF_DIR)/sdc_$(1).log 2>&1 || (tail -20 $(HANDOFF_DIR)/sdc_$(1).log; exit 1)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# Pad and spare-cell maps
$(HANDOFF_DIR)/maps.stamp: $(FLOW_DIR)/final.def scripts/write_maps.tcl flow/korcula_views.tcl FORCE
	$(stamp)

$(HANDOFF_DIR)/pad_map.txt $(HANDOFF_DIR)/spare_cells.txt &: $(HANDOFF_DIR)/maps.stamp
	KORCULA_DEF=$(FLOW_DIR)/final.def KORCULA_MAP_DIRS="$(HANDOFF_DIR) $(MAP_COPIES)" \
	  $(OPENROAD_RUN) scripts/write_maps.tcl > $(HANDOFF_DIR)/maps.log 2>&1 || (tail -20 $(HANDOFF_DIR)/maps.log; exit 1)

# Checksums of every view. The release's own are committed by
# make released-views, and the LEF, netlists and maps of a build of the
# same commit must equal them. The other views are listed, not compared.
HANDOFF_SUMS   = $(HANDOFF_DIR)/views.sha256
RELEASED_VIEWS = doc/maps/released_views.sha256
STABLE_VIEWS   = korcula_chip\.lef|korcula_chip\.v|korcula_chip_pg\.v|pad_map\.txt|spare_cells\.txt

handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > $(notdir $(HANDOFF_SUMS))

.PHONY: released-views handoff-unchanged handoff-unchanged-fails
released-views: handoff
	cp $(HANDOFF_SUMS) $(RELEASED_VIEWS)

handoff-unchanged: handoff
	grep -E '  ($(STABLE_VIEWS))$$' $(RELEASED_VIEWS) | (cd $(HANDOFF_DIR) && sha256sum --strict -c)
	@echo "handoff-unchanged: LEF, netlists and maps equal the released views"

# The comparison must reject a pad map with one pad's line changed.
handoff-unchanged-fails: handoff
	rm -rf $(HANDOFF_DIR)/bad
	mkdir -p $(HANDOFF_DIR)/bad
	cd $(HANDOFF_DIR) && cp korcula_chip.lef korcula_chip.v korcula_chip_pg.v spare_cells.txt bad/
	sed '0,/sym_clk/s/sym_clk/sym_clock/' $(HANDOFF_DIR)/pad_map.txt > $(HANDOFF_DIR)/bad/pad_map.txt
	@if grep -E '  ($(STABLE_VIEWS))$$' $(RELEASED_VIEWS) | (cd $(HANDOFF_DIR)/bad && sha256sum --strict -c) \
	  > $(HANDOFF_DIR)/bad/check.log 2>&1; then \
	  echo "handoff-unchanged passed a changed pad map"; exit 1; fi
	@grep -E '^pad_map.txt: FAILED$$' $(HANDOFF_DIR)/bad/check.log

# ------------------------------------------------------------------ kit DRC deck
# The kit's whole deck, its extra rules and antenna tables included, which
# the sign-off command leaves out at this size. It takes over two hours,
# mostly on one core. The deck exits 1 on any marker, so a run counts only
# when its log ends with the run time; the markers must then lie inside
# the kit's own cells.
KIT_DRC_DIR ?= build/kit_drc
KIT_DRC_PARTS ?= 4

.PHONY: kit-drc drc-markers drc-markers-fails

kit-drc: $(FLOW_DIR)/final.gds
	rm -rf $(KIT_DRC_DIR)
	mkdir -p $(KIT_DRC_DIR)
	sha256sum $< > $(KIT_DRC_DIR)/gds.sha256
	-PDK=ihp-sg13g2 python3 $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(abspath $<) --topcell=korcula_chip \
	  --run_dir=$(abspath $(KIT_DRC_DIR))/run --mp=$(KIT_DRC_PARTS) --antenna > $(KIT_DRC_DIR)/run.log 2>&1
	@grep -q 'Total DRC Run time' $(KIT_DRC_DIR)/run.log || { tail -20 $(KIT_DRC_DIR)/run.log; echo "kit DRC did not finish"; exit 1; }
	@grep -q 'maximum ruleSet completed' $(KIT_DRC_DIR)/run/*_sg13g2_maximal.log || { echo "kit DRC did not finish its extra rules"; exit 1; }
	$(MAKE) --no-print-directory drc-markers

drc-markers:
	python3 scripts/drc_markers.py $(FLOW_DIR)/final.def $(KIT_DRC_DIR)/run | tee $(KIT_DRC_DIR)/markers.txt

# The count must reject a report with one marker moved into the core.
drc-markers-fails:
	python3 tests/cases/bad_drc_markers.py $(KIT_DRC_DIR)/run $(KIT_DRC_DIR)/bad_run
	@if python3 scripts/drc_markers.py $(FLOW_DIR)/final.def $(KIT_DRC_DIR)/bad_run > $(KIT_DRC_DIR)/bad_markers.txt 2>&1; then \
	  echo "drc_markers passed a marker in the core"; exit 1; fi
	@grep -E '^FAIL .*outside the kit cells' $(KIT_DRC_DIR)/bad_markers.txt

# ------------------------------------------------------------------ layout checks
# Each check reads a DEF and ends with exit 1 on a failure. Each has a
# bad input from tests/cases that it must reject.
CHECK_WORK = $(FINISH_WORK)/checks
PLACE_DEF ?= $(FLOW_DIR)/4_place.def
RUN_CHECK  = KORCULA_DEF=$(2) KORCULA_PLACE_DEF=$(PLACE_DEF) $(OPENROAD_RUN) scripts/check_$(1).tcl

# bad_case CHECK, SCRIPT OF THE BAD INPUT, GOOD DEF, PATTERN OF THE EXPECTED FAILURE
define bad_case
	@mkdir -p $(CHECK_WORK)
	KORCULA_DEF=$(3) KORCULA_BAD_DEF=$(CHECK_WORK)/bad_$(1).def \
	  $(OPENROAD_RUN) tests/cases/$(2) > $(CHECK_WORK)/bad_$(1).log 2>&1 || (tail -20 $(CHECK_WORK)/bad_$(1).log; exit 1)
	@if $(call RUN_CHECK,$(1),$(CHECK_WORK)/bad_$(1).def) > $(CHECK_WORK)/check_bad_$(1).log 2>&1; then \
	  echo "check_$(1) passed a bad input"; exit 1; fi
	@grep -E '$(4)' $(CHECK_WORK)/check_bad_$(1).log
endef

check-decap: $(CHECK_DEF) $(PLACE_DEF)
	@mkdir -p $(CHECK_WORK)
	$(call RUN_CHECK,decap,$<) 2>&1 | tee $(CHECK_WORK)/check_decap.log | grep -E '^(PASS|FAIL)'

check-decap-fails: $(CHECK_DEF) $(PLACE_DEF)
	$(call bad_case,decap,bad_decap.tcl,$<,^FAIL decap)

check-spares: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	$(call RUN_CHECK,spares,$<) 2>&1 | tee $(CHECK_WORK)/check_spares.log | grep -E '^(PASS|FAIL)'

check-spares-fails: $(CHECK_DEF)
	$(call bad_case,spares,bad_spares.tcl,$<,^FAIL share)
	@grep -E '^FAIL reach' $(CHECK_WORK)/check_bad_spares.log
	$(call bad_case,spares,used_spares.tcl,$<,^FAIL share .* spares in use)
	@grep -E '^FAIL reach' $(CHECK_WORK)/check_bad_spares.log

# Utilization is the starting figure, so it is read from the floorplan.
check-utilization: $(START_DEF)
	@mkdir -p $(CHECK_WORK)
	$(call RUN_CHECK,utilization,$<) 2>&1 | tee $(CHECK_WORK)/check_utilization.log | grep -E '^(PASS|FAIL)'

check-utilization-fails: $(START_DEF)
	$(call bad_case,utilization,bad_utilization.tcl,$<,^FAIL utilization)

# Skew and insertion delay at the port registers, at both corners, each
# from its own hand-off SPEF of the finished layout.
PORT_CLOCK_SPEF_slow ?= $(HANDOFF_TOP)_slow_1p08V_125C.spef
PORT_CLOCK_SPEF_fast ?= $(HANDOFF_TOP)_fast_1p32V_m40C.spef
PORT_CLOCKS = KORCULA_SPEF=$(PORT_CLOCK_SPEF_$(1)) KORCULA_CORNER=$(1) $(call RUN_CHECK,port_clocks,$(2))

# port_clocks CORNER, DEF
define port_clocks
	@test -s $(PORT_CLOCK_SPEF_$(1)) || { echo "no parasitics in $(PORT_CLOCK_SPEF_$(1)): run make handoff"; exit 1; }
	$(call PORT_CLOCKS,$(1),$(2)) > $(CHECK_WORK)/check_port_clocks_$(1).log 2>&1 \
	  || { tail -8 $(CHECK_WORK)/check_port_clocks_$(1).log; exit 1; }
	@grep -A6 '^group' $(CHECK_WORK)/check_port_clocks_$(1).log
endef

check-port-clocks: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	$(call port_clocks,slow,$<)
	$(call port_clocks,fast,$<)

check-port-clocks-fails: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	@test -s $(PORT_CLOCK_SPEF_slow) || { echo "no parasitics in $(PORT_CLOCK_SPEF_slow): run make handoff"; exit 1; }
	KORCULA_DEF=$< KORCULA_BAD_DEF=$(CHECK_WORK)/bad_port_clocks.def \
	  $(OPENROAD_RUN) tests/cases/bad_port_clocks.tcl > $(CHECK_WORK)/bad_port_clocks.log 2>&1 \
	  || (tail -20 $(CHECK_WORK)/bad_port_clocks.log; exit 1)
	@if $(call PORT_CLOCKS,slow,$(CHECK_WORK)/bad_port_clocks.def) > $(CHECK_WORK)/check_bad_port_clocks.log 2>&1; then \
	  echo "check_port_clocks passed unclocked sample registers"; exit 1; fi
	@grep -E '^FAIL samples' $(CHECK_WORK)/check_bad_port_clocks.log
	KORCULA_DEF=$< KORCULA_BAD_DEF=$(CHECK_WORK)/late_sample_clock.def \
	  $(OPENROAD_RUN) tests/cases/late_sample_clock.tcl > $(CHECK_WORK)/late_sample_clock.log 2>&1 \
	  || (tail -20 $(CHECK_WORK)/late_sample_clock.log; exit 1)
	@if $(call PORT_CLOCKS,slow,$(CHECK_WORK)/late_sample_clock.def) > $(CHECK_WORK)/check_late_sample_clock.log 2>&1; then \
	  echo "check_port_clocks passed a sample register clocked late"; exit 1; fi
	@grep -E '^FAIL samples +clock spread' $(CHECK_WORK)/check_late_sample_clock.log

# Clock arrival, skew and tree depth against the clock-tree targets, from
# the hand-off SPEF, in the functional mode and both test modes. Each
# mode is timed in a session of its own, and a corner's sessions share
# one log. The fast corner has no targets and runs first, so that both
# logs are written when a target fails.
.PHONY: check-clock-tree check-clock-tree-fails
CLOCK_TREE_MODES = func capture shift
CLOCK_TREE = KORCULA_SPEF=$(PORT_CLOCK_SPEF_$(1)) KORCULA_CORNER=$(1) KORCULA_MODE=$(2) $(call RUN_CHECK,clock_tree,$(3))

# clock_tree CORNER, DEF
define clock_tree
	@test -s $(PORT_CLOCK_SPEF_$(1)) || { echo "no parasitics in $(PORT_CLOCK_SPEF_$(1)): run make handoff"; exit 1; }
	@: > $(CHECK_WORK)/check_clock_tree_$(1).log; status=0; \
	for mode in $(CLOCK_TREE_MODES); do \
	  $(call CLOCK_TREE,$(1),$$mode,$(2)) >> $(CHECK_WORK)/check_clock_tree_$(1).log 2>&1 || status=1; \
	done; \
	grep -E '^(PASS|FAIL|check_clock_tree:)|no target' $(CHECK_WORK)/check_clock_tree_$(1).log; exit $$status
endef

check-clock-tree: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	$(call clock_tree,fast,$<)
	$(call clock_tree,slow,$<)

check-clock-tree-fails: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	@test -s $(PORT_CLOCK_SPEF_slow) || { echo "no parasitics in $(PORT_CLOCK_SPEF_slow): run make handoff"; exit 1; }
	KORCULA_DEF=$< KORCULA_BAD_DEF=$(CHECK_WORK)/bad_clock_tree.def \
	  $(OPENROAD_RUN) tests/cases/bad_clock_tree.tcl > $(CHECK_WORK)/bad_clock_tree.log 2>&1 \
	  || (tail -20 $(CHECK_WORK)/bad_clock_tree.log; exit 1)
	@if $(call CLOCK_TREE,slow,func,$(CHECK_WORK)/bad_clock_tree.def) > $(CHECK_WORK)/check_bad_clock_tree.log 2>&1; then \
	  echo "check_clock_tree passed a core register clocked late"; exit 1; fi
	@grep -E '^FAIL core_skew' $(CHECK_WORK)/check_bad_clock_tree.log

# Setup of every clock gate's enable at the slow corner, from the
# hand-off SPEF. The check must fail with the core clock at 4 ns.
GATE_ENABLES = KORCULA_SPEF=$(PORT_CLOCK_SPEF_slow) $(call RUN_CHECK,gate_enables,$(1))

check-gate-enables: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	@test -s $(PORT_CLOCK_SPEF_slow) || { echo "no parasitics in $(PORT_CLOCK_SPEF_slow): run make handoff"; exit 1; }
	$(call GATE_ENABLES,$<) > $(CHECK_WORK)/check_gate_enables.log 2>&1 || { tail -8 $(CHECK_WORK)/check_gate_enables.log; exit 1; }
	@grep -A3 '^group' $(CHECK_WORK)/check_gate_enables.log

check-gate-enables-fails: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	@if KORCULA_PERIOD_NS=4.0 $(call GATE_ENABLES,$<) > $(CHECK_WORK)/check_bad_gate_enables.log 2>&1; then \
	  echo "check_gate_enables passed a 4 ns core clock"; exit 1; fi
	@grep -E '^FAIL words +enable setup slack -' $(CHECK_WORK)/check_bad_gate_enables.log

# Clock-to-output of sym_data in each corner's hand-off Liberty against
# the timer on the finished layout, from the same corner's SPEF.
.PHONY: check-handoff-timing check-handoff-timing-fails
HANDOFF_TIMING = KORCULA_SPEF=$(HANDOFF_TOP)_$(1).spef KORCULA_LIB=$(2) KORCULA_CORNER=$(1) $(call RUN_CHECK,handoff_timing,$(3))

# Every corner is checked, and the target fails after the last if any
# corner failed.
check-handoff-timing: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  log=$(CHECK_WORK)/check_handoff_timing_$$corner.log; \
	  if ! test -s $(HANDOFF_TOP)_$$corner.lib -a -s $(HANDOFF_TOP)_$$corner.spef; then \
	    echo "no $$corner Liberty or SPEF in $(HANDOFF_DIR): run make handoff"; status=1; continue; fi; \
	  $(call HANDOFF_TIMING,$$corner,$(HANDOFF_TOP)_$$corner.lib,$<) > $$log 2>&1 \
	    || { status=1; grep -q '^port ' $$log || tail -5 $$log; }; \
	  sed -n '/^port /,$$p' $$log; \
	done; exit $$status

# bad_view FAULT, DEF, PATTERN OF THE EXPECTED FAILURE
define bad_view
	python3 tests/cases/bad_handoff_view.py $(1) $(HANDOFF_TOP)_slow_1p08V_125C.lib $(CHECK_WORK)/$(1)_handoff_view.lib
	@if $(call HANDOFF_TIMING,slow_1p08V_125C,$(CHECK_WORK)/$(1)_handoff_view.lib,$(2)) \
	  > $(CHECK_WORK)/check_$(1)_handoff_view.log 2>&1; then \
	  echo "check_handoff_timing passed a view with $(1) arcs"; exit 1; fi
	@grep -m 3 -E '$(3)' $(CHECK_WORK)/check_$(1)_handoff_view.log
endef

# The slow view must be rejected with every sym_data table 2 ns early, as
# written with ideal clocks, with the arcs of sym_data[5] removed, and
# cut off halfway.
check-handoff-timing-fails: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	@test -s $(HANDOFF_TOP)_slow_1p08V_125C.lib -a -s $(HANDOFF_TOP)_slow_1p08V_125C.spef \
	  || { echo "no slow_1p08V_125C Liberty or SPEF in $(HANDOFF_DIR): run make handoff"; exit 1; }
	$(call bad_view,early,$<,^FAIL sym_data\[0\] |^check_handoff_timing: 16 arc)
	$(call bad_view,missing,$<,^FAIL sym_data\[5\] has 0 late arcs)
	$(call bad_view,cut,$<,the view ends inside a group)

# Current density of the VDD and VSS grid against the kit's limits, from
# the drop analysis' currents of both power windows at 1.25 times their
# power. The BIST window comes from make power-bist.
.PHONY: check-current-density check-current-density-fails check-current-density-targets-fails
CURRENT_IR_workload ?= build/signoff/korcula/ir
CURRENT_IR_bist     ?= $(POWER_BIST_DIR)/ir
CURRENT_ACTIVITY    ?= build/signoff/korcula/activity/activity.tcl
CURRENT_DENSITY = python3 scripts/check_current_density.py \
  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  --lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  --window workload=$(CURRENT_IR_workload) --window bist=$(CURRENT_IR_bist) --activity $(CURRENT_ACTIVITY) \
  --io-lib slow=$(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  --io-lib typ=$(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  --io-lib fast=$(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Release 3.0's own targets: every core supply pad strapped, each
# carrying at least half its net's mean, none above release 2.2's
# largest pad, and no rail dropping more than in release 2.2 (run r35).
CURRENT_TARGETS ?= --strapped-pads 12 --pad-share 0.5 \
  --largest-pad workload=12.373 --largest-pad bist=10.011 \
  --drop-limit workload:VDD=0.265 --drop-limit workload:VSS=0.170 \
  --drop-limit bist:VDD=0.285 --drop-limit bist:VSS=0.189

check-current-density: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	$(CURRENT_DENSITY) $(CURRENT_TARGETS) --def $< --report $(CHECK_WORK)/current_density.txt --vias $(CHECK_WORK)/current_density_vias.tsv \
	  > $(CHECK_WORK)/check_current_density.log 2>&1 || { grep -E '^(FAIL|ERROR)' $(CHECK_WORK)/check_current_density.log; exit 1; }
	@grep -E '^(PASS|FAIL|OPEN)' $(CHECK_WORK)/check_current_density.log

# The bad grids keep the good grid's currents, so both must fail because
# those currents no longer fit the layout: a via cut down to one cut holds
# more of the solver's via resistors than cuts, and a removed VDD strap
# leaves resistors on no shape. The limits themselves must reject the
# good grid's currents taken at eight times the analysed power.
check-current-density-fails: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	@test -s $(CHECK_WORK)/current_density_vias.tsv || $(MAKE) --no-print-directory check-current-density
	python3 tests/cases/bad_current_via.py $< $(CHECK_WORK)/current_density_vias.tsv $(CHECK_WORK)/bad_current_via.def
	@if $(CURRENT_DENSITY) --def $(CHECK_WORK)/bad_current_via.def > $(CHECK_WORK)/check_bad_current_via.log 2>&1; then \
	  echo "check_current_density passed a via cut down to one cut"; exit 1; fi
	@grep -E '^FAIL V(DD|SS) mapping .* fewer cuts' $(CHECK_WORK)/check_bad_current_via.log
	python3 tests/cases/bad_current_strap.py $< $(CHECK_WORK)/bad_current_strap.def
	@if $(CURRENT_DENSITY) --def $(CHECK_WORK)/bad_current_strap.def > $(CHECK_WORK)/check_bad_current_strap.log 2>&1; then \
	  echo "check_current_density passed a grid without a strap"; exit 1; fi
	@grep -E '^FAIL VDD mapping' $(CHECK_WORK)/check_bad_current_strap.log
	@if $(CURRENT_DENSITY) --def $< --scale 8.0 > $(CHECK_WORK)/check_bad_current_scale.log 2>&1; then \
	  echo "check_current_density passed the grid at 6.4 times the judged current"; exit 1; fi
	@grep -E '^FAIL Metal1 ' $(CHECK_WORK)/check_bad_current_scale.log

# The targets must reject the straps with the VDD strap over one north
# pad cut back short of the pad, and a pad share listed open that is
# met.
check-current-density-targets-fails: $(CHECK_DEF)
	@mkdir -p $(CHECK_WORK)
	python3 tests/cases/unstrapped_pad.py $< $(CHECK_WORK)/unstrapped_pad.def
	@if $(CURRENT_DENSITY) $(CURRENT_TARGETS) --def $(CHECK_WORK)/unstrapped_pad.def > $(CHECK_WORK)/check_unstrapped_pad.log 2>&1; then \
	  echo "check_current_density passed a supply pad without its strap"; exit 1; fi
	@grep -E '^FAIL pads strapped 11 of 12: u_pad_vdd_north_1' $(CHECK_WORK)/check_unstrapped_pad.log
	@if $(CURRENT_DENSITY) $(CURRENT_TARGETS) --open-share u_pad_vdd_east:workload --def $< \
	  > $(CHECK_WORK)/check_open_share.log 2>&1; then \
	  echo "check_current_density passed a pad share listed open that is met"; exit 1; fi
	@grep -E '^FAIL pad share u_pad_vdd_east workload .*met, but listed open' $(CHECK_WORK)/check_open_share.log

# Hold buffers that each repairing stage added, by cause, mode and clock
# pair, from the stage DEFs and logs. The stage results are only read,
# so the target builds none of them.
HOLD_STAGES = 7_cts 8_groute 9_route 10_eco
HOLD_WORK   = $(CHECK_WORK)/hold_buffers
HOLD_FLOW  ?= $(FLOW_DIR)

# hold_stage FLOW FOLDER, STAGE, WORK FOLDER
HOLD_STAGE = rm -f $(3)/$(2).tsv; KORCULA_FLOW_DIR=$(1) KORCULA_STAGE=$(2) KORCULA_HOLD_TABLE=$(3)/$(2).tsv \
  $(OPENROAD_RUN) scripts/hold_buffers.tcl > $(3)/$(2).log 2>&1

.PHONY: hold-buffers hold-buffers-fails
hold-buffers:
	@mkdir -p $(HOLD_WORK)
	for stage in $(HOLD_STAGES); do \
	  $(call HOLD_STAGE,$(HOLD_FLOW),$$stage,$(HOLD_WORK)) || { tail -5 $(HOLD_WORK)/$$stage.log; exit 1; }; \
	done
	python3 scripts/hold_buffers.py $(HOLD_WORK) $(HOLD_STAGES) | tee $(CHECK_WORK)/hold_buffers.txt

# The count must reject an ECO stage whose oldest hold buffer was
# renamed and whose first new one was cut off its loads, and a stage
# whose DEF is missing.
hold-buffers-fails:
	@mkdir -p $(HOLD_WORK)/bad
	python3 tests/cases/renamed_hold_buffer.py $(HOLD_FLOW) $(HOLD_WORK)/bad/flow
	$(call HOLD_STAGE,$(HOLD_WORK)/bad/flow,10_eco,$(HOLD_WORK)/bad) || { tail -5 $(HOLD_WORK)/bad/10_eco.log; exit 1; }
	@if python3 scripts/hold_buffers.py $(HOLD_WORK)/bad 10_eco > $(HOLD_WORK)/bad/hold_buffers.txt; then \
	  echo "hold_buffers passed a renamed and a cut hold buffer"; exit 1; fi
	@grep -E '^FAIL 10_eco: [0-9]+ new hold buffers in the DEF, [0-9]+ in the stage log' $(HOLD_WORK)/bad/hold_buffers.txt
	@grep -E '^FAIL 10_eco: hold[0-9]+ unclassified' $(HOLD_WORK)/bad/hold_buffers.txt
	@if $(call HOLD_STAGE,$(HOLD_WORK)/bad/flow,8_groute,$(HOLD_WORK)/bad); then \
	  echo "hold_buffers passed a missing stage DEF"; exit 1; fi
	@grep -E '^FAIL 8_groute: .*8_groute.def is missing' $(HOLD_WORK)/bad/8_groute.log

# Scan shift through every chain of the final layout's netlist, in a
# folder of its own beside the stitched netlist's run.
FINAL_SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

scan-shift-final: $(CHECK_DEF)
	$(MAKE) --no-print-directory scan-shift VERIF_DIR=build/verif_final SCAN_DEF=$< SCAN_CHAINS=$(FINAL_SCAN_CHAINS)

# Equivalence of the final layout's netlist to the RTL, and its
# four-state reset, in a folder of their own.
equiv-final: $(CHECK_DEF)
	$(MAKE) --no-print-directory equiv VERIF_DIR=build/verif_final LAST_DEF=$<

reset-check-final: $(CHECK_DEF)
	$(MAKE) --no-print-directory reset-check-netlist VERIF_DIR=build/verif_final LAST_DEF=$<

layout-checks: check-decap check-spares check-utilization check-port-clocks check-clock-tree check-gate-enables \
               check-handoff-timing scan-shift-final equiv-final reset-check-final
layout-checks-fail: check-decap-fails check-spares-fails check-utilization-fails check-port-clocks-fails \
                    check-clock-tree-fails check-gate-enables-fails check-handoff-timing-fails handoff-unchanged-fails

# ------------------------------------------------------------------ sign-off
# The whole chain from the RTL: layout, GDS, hand-off views, the
# project's own checks and the sign-off command. SIGNOFF_ARGS=--record writes runs/signoff.csv.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS    ?=

.PHONY: signoff
signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/synth.v
	$(MAKE) --no-print-directory handoff-unchanged
	$(MAKE) --no-print-directory layout-checks reset-check-rtl
	$(SIGNOFF) run signoff/korcula.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory power-bist
	$(MAKE) --no-print-directory check-current-density

# The BIST window's power and drop on the same layout, beside the
# sign-off's own in the workload's peak window, which draws more. The
# goals need the bench's and the placement's figures too, so those
# checks run with them.
POWER_BIST_DIR ?= build/signoff_power_bist

.PHONY: power-bist
power-bist: $(FLOW_DIR)/final.def
	$(SIGNOFF) run signoff/korcula.toml -D power_run=bist --only bench,placement,power,ir,goals \
	  --out $(POWER_BIST_DIR) -j $(THREADS)

# ------------------------------------------------------------------ load map
# The workload window's power by nearest core side, which places the core
# supply pads. It goes to its committed copy too.
LOAD_MAP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

.PHONY: load-map
load-map: $(FLOW_DIR)/final.def build/signoff/korcula/power/instances.tsv
	python3 scripts/load_map.py --def $< --power build/signoff/korcula/power/instances.tsv \
	  $(addprefix --lef ,$(LOAD_MAP_LEFS)) | tee $(MAP_COPIES)/load_map.txt

# ------------------------------------------------------------------ power breakdown
# Each window's power by cell class and register group, from the
# sign-off's per-instance table and activity.
POWER_WINDOW_workload = build/signoff/korcula
POWER_WINDOW_bist     = $(POWER_BIST_DIR)
POWER_RTL_REV ?=

build/power_breakdown/%.txt: scripts/power_breakdown.py $(FLOW_DIR)/final.def
	@mkdir -p $(dir $@)
	python3 scripts/power_breakdown.py --def $(FLOW_DIR)/final.def --power $(POWER_WINDOW_$*)/power --label $* \
	  $(if $(POWER_RTL_REV),--rtl-rev $(POWER_RTL_REV)) --out build/power_breakdown/$* > $@

build/power_breakdown/bist.txt: $(POWER_BIST_DIR)/power/instances.tsv
build/power_breakdown/workload.txt: build/signoff/korcula/power/instances.tsv

.PHONY: power-breakdown
power-breakdown: build/power_breakdown/bist.txt build/power_breakdown/workload.txt
