NUM_CORES ?= 8
BUILD ?= build
RTL ?= rtl
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

# stages of one level share their folders, so they never run side by side
.NOTPARALLEL:

build := $(abspath $(BUILD))
rtl := $(abspath $(RTL))

# the platform sets DONT_USE_CELLS with '=', so only the command line can add to it
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(build)/$(1) NUM_CORES=$(NUM_CORES) RTL_DIR=$(rtl) DONT_USE_CELLS='$(dont_use)'
results = $(build)/$(1)/results/asap7/$(1)/base
stamp = $(build)/$(1)/stamps/$(2)
stage = $(PYTHON) scripts/stage.py --stamp $(call stamp,$(1),$(2))

common_tcl := flow/common/parasitics.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/threshold.tcl
slice_config := flow/slice/config.mk constraints/slice_func.sdc
joiner_config := flow/joiner/config.mk constraints/joiner_func.sdc
slice_route := $(slice_config) flow/slice/route.mk
joiner_route := $(joiner_config) flow/joiner/route.mk flow/joiner/grt_pre.tcl flow/joiner/clock_leaves.tcl
views := $(build)/slice/views

# the database that each stage leaves, by stage
stage_odb.place := 3_place.odb
stage_odb.cts := 4_cts.odb
stage_odb.grt := 5_1_grt.odb
stage_odb.final := 6_final.odb

.PHONY: all slice joiner images checks
all: slice joiner images checks

slice: slice-files slice-views slice-report
joiner: joiner-files joiner-report
images: runs/slice_place.png runs/joiner_place.png runs/slice_route.png runs/joiner_route.png
checks: slice-check joiner-check check-floorplan-cases

# slice

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-gds slice-files
.PHONY: slice-views slice-report slice-check
slice-synth:
	$(call orfs,slice) do-yosys-canonicalize
	$(call stage,slice,synth) --input $(call results,slice)/1_1_yosys_canonicalize.rtlil $(slice_config) \
	  --output $(call results,slice)/1_synth.odb -- $(call orfs,slice) do-yosys do-1_synth

slice-floorplan: slice-synth
	$(call stage,slice,floorplan) --after $(call stamp,slice,synth) \
	  --input $(slice_config) $(common_tcl) flow/slice/floorplan.tcl flow/slice/pdn.tcl \
	  --output $(call results,slice)/2_floorplan.odb -- $(call orfs,slice) do-floorplan

slice-place: slice-floorplan
	$(call stage,slice,place) --after $(call stamp,slice,floorplan) --input $(slice_config) $(common_tcl) \
	  flow/slice/stitch.tcl --output $(call results,slice)/3_place.odb $(call results,slice)/scan_chains.tsv \
	  -- $(call orfs,slice) do-place

slice-cts: slice-place
	$(call stage,slice,cts) --after $(call stamp,slice,place) \
	  --input $(slice_route) flow/slice/cts_pre.tcl flow/slice/cts_post.tcl flow/common/post_cts.tcl \
	  --output $(call results,slice)/4_cts.odb -- $(call orfs,slice) do-cts

slice-grt: slice-cts
	$(call stage,slice,grt) --after $(call stamp,slice,cts) --input $(slice_route) \
	  --output $(call results,slice)/5_1_grt.odb -- $(call orfs,slice) do-grt

slice-route: slice-grt
	$(call stage,slice,route) --after $(call stamp,slice,grt) --input $(slice_route) \
	  --output $(call results,slice)/5_route.odb \
	  -- $(call orfs,slice) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice-final: slice-route
	$(call stage,slice,final) --after $(call stamp,slice,route) --input $(slice_route) \
	  --output $(call results,slice)/6_final.odb $(call results,slice)/6_final.spef \
	  -- $(call orfs,slice) do-finish

slice-gds: slice-final
	$(call stage,slice,gds) --after $(call stamp,slice,final) --input $(slice_route) \
	  --output $(call results,slice)/6_final.gds -- $(call orfs,slice) do-gds

# the files that sign-off reads
slice-files: slice-gds
	cp $(call results,slice)/1_2_yosys.v $(build)/slice/synth.v
	cp $(call results,slice)/6_final.odb $(build)/slice/final.odb
	cp $(call results,slice)/6_final.gds $(build)/slice/final.gds

# timing views for the top, one corner a session, from the routed slice; CI,
# which stops at placement, writes them from the placed slice
VIEWS_FROM ?= final
views_odb.place := 3_place.odb
views_odb.final := 6_final.odb
views_spef.final := SPEF_FILE=$(call results,slice)/6_final.spef

slice-views: slice-$(VIEWS_FROM)
	$(call stage,slice,views) --after $(call stamp,slice,$(VIEWS_FROM)) --input $(slice_route) flow/slice/views.tcl \
	  --output $(views)/joiner_slice.lef $(views)/joiner_slice_slow.lib $(views)/joiner_slice_fast.lib \
	    $(views)/joiner_slice_typical.lib \
	  -- $(MAKE) --no-print-directory slice-views-run VIEWS_FROM=$(VIEWS_FROM)

.PHONY: slice-views-run
slice-views-run:
	mkdir -p $(views)
	for corner in slow fast typical; do \
	  $(call orfs,slice) VIEW_CORNER=$$corner VIEW_DIR=$(views) ODB_FILE=$(call results,slice)/$(views_odb.$(VIEWS_FROM)) \
	    $(views_spef.$(VIEWS_FROM)) run RUN_SCRIPT=$(CURDIR)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

slice-report: slice-place slice-final
	for stage in place cts grt final; do \
	  $(call stage,slice,report_$$stage) --after $(call stamp,slice,$$stage) --input $(slice_route) flow/common/report.tcl \
	    --output $(build)/slice/reports/$${stage}_slow.txt $(build)/slice/reports/$${stage}_fast.txt \
	    -- $(MAKE) --no-print-directory report-run LEVEL=slice STAGE=$$stage || exit 1; \
	done

slice-check: slice-place
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py --level slice --config flow/slice/config.mk \
	  --floorplan $(call results,slice)/2_floorplan.odb --placed $(call results,slice)/3_place.odb
	ODB_FILE=$(call results,slice)/3_place.odb $(OPENROAD) -exit -no_init flow/common/check_place.tcl

# top

.PHONY: joiner-synth joiner-floorplan joiner-place joiner-cts joiner-grt joiner-route joiner-eco joiner-vt joiner-repair joiner-final joiner-gds
.PHONY: joiner-files joiner-report joiner-check
joiner-synth: slice-views
	$(call orfs,joiner) SLICE_VIEWS=$(views) do-yosys-canonicalize
	$(call stage,joiner,synth) --input $(call results,joiner)/1_1_yosys_canonicalize.rtlil $(joiner_config) \
	  --output $(call results,joiner)/1_synth.odb -- $(call orfs,joiner) SLICE_VIEWS=$(views) do-yosys do-1_synth

joiner-floorplan: joiner-synth
	$(call stage,joiner,floorplan) --after $(call stamp,joiner,synth) $(call stamp,slice,views) \
	  --input $(joiner_config) $(common_tcl) flow/joiner/outline.tcl flow/joiner/floorplan.tcl flow/joiner/pdn.tcl \
	  --output $(call results,joiner)/2_floorplan.odb -- $(call orfs,joiner) SLICE_VIEWS=$(views) do-floorplan

joiner-place: joiner-floorplan
	$(call stage,joiner,place) --after $(call stamp,joiner,floorplan) --input $(joiner_config) $(common_tcl) \
	  flow/joiner/place_pre.tcl flow/joiner/broadcast.tcl flow/joiner/stitch.tcl --output $(call results,joiner)/3_place.odb $(call results,joiner)/scan_chains.tsv \
	  -- $(call orfs,joiner) SLICE_VIEWS=$(views) do-place

joiner-cts: joiner-place
	$(call stage,joiner,cts) --after $(call stamp,joiner,place) --input $(joiner_route) flow/common/post_cts.tcl \
	  flow/joiner/cts_pre.tcl flow/joiner/cts_post.tcl flow/joiner/clock_balance.tcl flow/joiner/clock_route.tcl \
	  --output $(call results,joiner)/4_cts.odb -- $(call orfs,joiner) SLICE_VIEWS=$(views) do-cts

joiner-grt: joiner-cts
	$(call stage,joiner,grt) --after $(call stamp,joiner,cts) --input $(joiner_route) \
	  --output $(call results,joiner)/5_1_grt.odb -- $(call orfs,joiner) SLICE_VIEWS=$(views) do-grt

joiner-route: joiner-grt
	$(call stage,joiner,route) --after $(call stamp,joiner,grt) --input $(joiner_route) \
	  --output $(call results,joiner)/5_route.odb \
	  -- $(call orfs,joiner) SLICE_VIEWS=$(views) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the last misses repaired on the routed top, as the finishing stage's first
# step, which leaves new global routes; the flow's own route stage then routes
# them in the variant 'eco'
ECO_CORES ?= 14
eco_results := $(build)/joiner/results/asap7/joiner/eco

# The ECO also mends hold misses that only timing across the hierarchy sees:
# its first step writes the routed top's netlist and parasitics, and the hold
# list is read at FF, then at SS with the FF list, which adds each candidate
# pin's setup slack at SS. The list takes paths out of the slices up to the
# window, since the ECO's own edits move them by up to 80 ps at SS; the ECO
# chains those that it then finds under the target.
ECO_FLAT_HOLD_TARGET := 10
ECO_FLAT_HOLD_WINDOW := 100
# distinct hold paths read for each listed endpoint, whose common pins are its
# chain sites
ECO_FLAT_HOLD_PATHS := 50
eco_flat := $(build)/joiner/eco_flat
eco_flat_reference = FLAT_MODE=func FLAT_LIBS="$(call flat_libs,$(2))" FLAT_VIEW=$(views)/joiner_slice_$(1).lib \
  FLAT_TOP_ODB=$(call results,joiner)/5_route.odb FLAT_TOP_SPEF=$(eco_flat)/5_route.spef \
  FLAT_SDC=$(CURDIR)/constraints/joiner_func.sdc FLAT_REFERENCE=$(eco_flat)/reference_$(1) \
  $(OPENROAD) -exit -no_init scripts/flat_reference.tcl > $(eco_flat)/reference_$(1).log 2>&1
eco_flat_run = FLAT_REFERENCE=$(eco_flat)/reference_$(1) \
  FLAT_HOLD_TARGET=$(ECO_FLAT_HOLD_WINDOW) FLAT_HOLD_PATHS=$(ECO_FLAT_HOLD_PATHS) FLAT_MODE=func FLAT_CORNER=$(1) FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_SLICE_NETLIST=$(call results,slice)/6_final.v FLAT_SLICE_SPEF=$(call results,slice)/6_final.spef \
  FLAT_TOP_NETLIST=$(eco_flat)/5_route.v FLAT_TOP_SPEF=$(eco_flat)/5_route.spef \
  FLAT_SDC=$(CURDIR)/constraints/joiner_func.sdc FLAT_REPORT=$(eco_flat)/$(3) \
  sta -no_init -exit scripts/flat_holds.tcl > $(eco_flat)/$(3:.tsv=.log) 2>&1; \
  grep -q "^hold list written" $(eco_flat)/$(3:.tsv=.log)

joiner-eco: joiner-route slice-final
	$(call stage,joiner,eco) --after $(call stamp,joiner,route) $(call stamp,slice,final) \
	  --input $(joiner_route) flow/joiner/eco.mk flow/joiner/eco.tcl flow/joiner/eco_flat_inputs.tcl \
	    scripts/flat_load.tcl scripts/flat_shift_case.tcl scripts/flat_reference.tcl scripts/flat_holds.tcl \
	  --output $(eco_results)/5_route.odb \
	  -- $(MAKE) --no-print-directory eco-run NUM_CORES=$(ECO_CORES)

.PHONY: eco-run
eco-run:
	rm -rf $(eco_results) $(eco_flat)
	mkdir -p $(eco_flat)
	$(call orfs,joiner) SLICE_VIEWS=$(views) ECO_FLAT_DIR=$(eco_flat) \
	  run RUN_SCRIPT=$(CURDIR)/flow/joiner/eco_flat_inputs.tcl RUN_LOG_NAME_STEM=5_eco_flat_inputs
	$(call eco_flat_reference,fast,FAST)
	$(call eco_flat_reference,slow,SLOW)
	$(call eco_flat_run,fast,FAST,holds_fast.tsv)
	FLAT_HOLD_OTHER=$(eco_flat)/holds_fast.tsv $(call eco_flat_run,slow,SLOW,holds.tsv)
	$(call orfs,joiner) SLICE_VIEWS=$(views) ECO_FLAT_HOLDS=$(eco_flat)/holds.tsv \
	  ECO_FLAT_HOLD_TARGET=$(ECO_FLAT_HOLD_TARGET) do-6_1_fill
	cp $(call results,joiner)/5_route.sdc $(eco_results)/5_1_grt.sdc
	$(call orfs,joiner) SLICE_VIEWS=$(views) FLOW_VARIANT=eco do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# threshold swaps on the ECO's routed top, which move no cell and no wire
joiner-vt: joiner-eco
	$(call stage,joiner,vt) --after $(call stamp,joiner,eco) --input $(joiner_route) flow/joiner/eco.mk flow/joiner/vt_swap.tcl flow/joiner/vt_apply.tcl \
	  --output $(eco_results)/5_vt.odb \
	  -- $(MAKE) --no-print-directory vt-run

.PHONY: vt-run
vt-run:
	rm -f $(eco_results)/vt_swaps.tsv
	$(call orfs,joiner) SLICE_VIEWS=$(views) FLOW_VARIANT=eco VT_SWAPS=$(eco_results)/vt_swaps.tsv \
	  run RUN_SCRIPT=$(CURDIR)/flow/joiner/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_vt_swap
	$(call orfs,joiner) SLICE_VIEWS=$(views) FLOW_VARIANT=eco VT_SWAPS=$(eco_results)/vt_swaps.tsv \
	  VT_OUTPUT=$(eco_results)/5_vt.odb run RUN_SCRIPT=$(CURDIR)/flow/joiner/vt_apply.tcl RUN_LOG_NAME_STEM=6_0_vt_apply

# the last hold, slew and clock repairs, routed in the same session; the result
# is the finishing stage's input
joiner-repair: joiner-vt
	$(call stage,joiner,repair) --after $(call stamp,joiner,vt) --input $(joiner_route) flow/joiner/eco.mk flow/joiner/repair.tcl \
	  --output $(call results,joiner)/6_1_fill.odb \
	  -- $(MAKE) --no-print-directory repair-run NUM_CORES=$(ECO_CORES)

.PHONY: repair-run
repair-run:
	$(call orfs,joiner) SLICE_VIEWS=$(views) FLOW_VARIANT=eco REPAIR_OUTPUT=$(call results,joiner)/6_1_fill.odb \
	  run RUN_SCRIPT=$(CURDIR)/flow/joiner/repair.tcl RUN_LOG_NAME_STEM=6_0_repair
	$(call orfs,joiner) SLICE_VIEWS=$(views) do-6_1_fill.sdc

joiner-final: joiner-repair
	$(call stage,joiner,final) --after $(call stamp,joiner,repair) \
	  --input $(joiner_route) flow/joiner/final.tcl \
	  --output $(call results,joiner)/6_final.odb $(call results,joiner)/6_final.spef \
	  -- $(call orfs,joiner) SLICE_VIEWS=$(views) do-6_final.sdc do-6_report elapsed

# the slices' own GDS is merged in
joiner-gds: joiner-final slice-files
	$(call stage,joiner,gds) --after $(call stamp,joiner,final) $(call stamp,slice,gds) --input $(joiner_route) \
	  --output $(call results,joiner)/6_final.gds -- $(call orfs,joiner) SLICE_VIEWS=$(views) do-gds

# the top's supply bumps, as sign-off's power sources, from its floorplan
.PHONY: joiner-bumps
joiner-bumps: joiner-floorplan
	$(OPENROAD) -python -exit -no_init scripts/bumps.py --floorplan $(call results,joiner)/2_floorplan.odb \
	  --output signoff/joiner_bumps.toml

joiner-files: joiner-gds joiner-bumps
	cp $(call results,joiner)/1_2_yosys.v $(build)/joiner/synth.v
	cp $(call results,joiner)/6_final.odb $(build)/joiner/final.odb
	cp $(call results,joiner)/6_final.gds $(build)/joiner/final.gds

joiner-report: joiner-place joiner-final
	for stage in place cts grt final; do \
	  $(call stage,joiner,report_$$stage) --after $(call stamp,joiner,$$stage) --input $(joiner_route) flow/common/report.tcl \
	    --output $(build)/joiner/reports/$${stage}_slow.txt $(build)/joiner/reports/$${stage}_fast.txt \
	    -- $(MAKE) --no-print-directory report-run LEVEL=joiner STAGE=$$stage || exit 1; \
	done

# timing of one stage, one corner a session
STAGE ?= place
.PHONY: report-run
report-run:
	mkdir -p $(build)/$(LEVEL)/reports
	for corner in slow fast; do \
	  $(call orfs,$(LEVEL)) SLICE_VIEWS=$(views) REPORT_CORNER=$$corner REPORT_STAGE=$(STAGE) \
	    REPORT_FILE=$(build)/$(LEVEL)/reports/$(STAGE)_$$corner.txt ODB_FILE=$(call results,$(LEVEL))/$(stage_odb.$(STAGE)) \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_$(STAGE)_$$corner || exit 1; \
	  cat $(build)/$(LEVEL)/reports/$(STAGE)_$$corner.txt; \
	done

joiner-check: joiner-place
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py --level joiner --config flow/joiner/config.mk \
	  --floorplan $(call results,joiner)/2_floorplan.odb --placed $(call results,joiner)/3_place.odb
	ODB_FILE=$(call results,joiner)/3_place.odb $(OPENROAD) -exit -no_init flow/common/check_place.tcl

# pictures of the placed and routed levels

runs/slice_place.png: slice-place
	$(call stage,slice,image) --after $(call stamp,slice,place) --input flow/common/image.tcl scripts/png_palette.py \
	  --output $@ -- $(MAKE) --no-print-directory image-run LEVEL=slice STAGE=place IMAGE=$@

runs/joiner_place.png: joiner-place
	$(call stage,joiner,image) --after $(call stamp,joiner,place) --input flow/common/image.tcl scripts/png_palette.py \
	  --output $@ -- $(MAKE) --no-print-directory image-run LEVEL=joiner STAGE=place IMAGE=$@

runs/slice_route.png: slice-final
	$(call stage,slice,image_route) --after $(call stamp,slice,final) --input flow/common/image.tcl scripts/png_palette.py \
	  --output $@ -- $(MAKE) --no-print-directory image-run LEVEL=slice STAGE=final IMAGE=$@

runs/joiner_route.png: joiner-final
	$(call stage,joiner,image_route) --after $(call stamp,joiner,final) --input flow/common/image.tcl scripts/png_palette.py \
	  --output $@ -- $(MAKE) --no-print-directory image-run LEVEL=joiner STAGE=final IMAGE=$@

.PHONY: image-run
image-run:
	$(call orfs,$(LEVEL)) SLICE_VIEWS=$(views) IMAGE_FILE=$(CURDIR)/$(IMAGE) IMAGE_STAGE=$(STAGE) \
	  ODB_FILE=$(call results,$(LEVEL))/$(stage_odb.$(STAGE)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=image_$(STAGE)
	$(PYTHON) scripts/png_palette.py $(IMAGE) "generated by 'make $(IMAGE)' from the $(if $(filter place,$(STAGE)),placed,routed) $(LEVEL)"

# the floorplan check must refuse each bad case, for the reason that the case names
.PHONY: check-floorplan-cases
check-floorplan-cases: slice-place
	for case in tests/cases/floorplan_*.mk; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(OPENROAD) -python -exit -no_init scripts/check_floorplan.py --level slice --config $$case \
	      --floorplan $(call results,slice)/2_floorplan.odb --placed $(call results,slice)/3_place.odb > $(build)/slice/case.log; then \
	    echo "$$case: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^$$expect" $(build)/slice/case.log || { echo "$$case: failed, but not on '$$expect'"; exit 1; }; \
	  echo "$$case: refused on '$$expect'"; \
	done

# scan shift through every chain of a level's placed netlist; the cut case must fail
# on the chain that it breaks
.PHONY: scan-check scan-check-slice scan-check-joiner scan-check-cut scan-netlist
scan_stage ?= 3_place
scan_dir = $(build)/$(1)/scan

scan-check: scan-check-slice scan-check-joiner scan-check-cut

scan-netlist:
	mkdir -p $(call scan_dir,$(LEVEL))
	ODB_FILE=$(call results,$(LEVEL))/$(scan_stage).odb NETLIST_FILE=$(call scan_dir,$(LEVEL))/$(LEVEL).v \
	  $(OPENROAD) -exit -no_init flow/common/netlist.tcl

scan-check-slice: slice-place
	$(MAKE) --no-print-directory scan-netlist LEVEL=slice
	$(PYTHON) scripts/scan_shift.py --top joiner_slice --netlist $(call scan_dir,slice)/slice.v \
	  --chains $(call results,slice)/scan_chains.tsv --macro-model macros/fakeregfile_128x64.v \
	  --work $(call scan_dir,slice)/shift

scan-check-joiner: joiner-place scan-check-slice
	$(MAKE) --no-print-directory scan-netlist LEVEL=joiner
	$(PYTHON) scripts/scan_shift.py --top joiner --netlist $(call scan_dir,joiner)/joiner.v \
	  --chains $(call results,joiner)/scan_chains.tsv --slice-netlist $(call scan_dir,slice)/slice.v \
	  --slice-chains $(call results,slice)/scan_chains.tsv --work $(call scan_dir,joiner)/shift

scan-check-cut: scan-check-slice
	if $(PYTHON) scripts/scan_shift.py --top joiner_slice --netlist $(call scan_dir,slice)/slice.v \
	    --chains $(call results,slice)/scan_chains.tsv --macro-model macros/fakeregfile_128x64.v \
	    --work $(call scan_dir,slice)/cut --cut 1 > $(call scan_dir,slice)/cut.log; then \
	  cat $(call scan_dir,slice)/cut.log; echo "scan shift passed a cut chain"; exit 1; \
	fi
	cat $(call scan_dir,slice)/cut.log
	grep -q "^FAIL  chain  1 " $(call scan_dir,slice)/cut.log
	test $$(grep -c "^FAIL" $(call scan_dir,slice)/cut.log) -eq 1

# four-state run of the top RTL; the idle case must show the AXI4-Lite readies unknown
.PHONY: x-check x-check-cases
x-check:
	$(PYTHON) scripts/x_check.py --work $(build)/xcheck/rtl

x-check-cases:
	mkdir -p $(build)/xcheck
	if $(PYTHON) scripts/x_check.py --work $(build)/xcheck/axil_idle --override tests/cases/xcheck_axil_idle \
	    > $(build)/xcheck/axil_idle.log; then \
	  cat $(build)/xcheck/axil_idle.log; echo "x check passed the idle case"; exit 1; \
	fi
	cat $(build)/xcheck/axil_idle.log
	grep -q "axil_awready" $(build)/xcheck/axil_idle.log

# targets that signoff does not measure: slice utilization and the top's channels
# on the placed database, SLVT share and port-register skew at each level on the
# stage named, then their bad cases
.PHONY: target-checks target-cases target-run
target_stage ?= 3_place

target-checks: slice-place joiner-place
	$(MAKE) --no-print-directory target-run LEVEL=slice
	$(MAKE) --no-print-directory target-run LEVEL=joiner

# every check runs, and the target fails if any of them failed
target-run:
	status=0; \
	LEVEL=$(LEVEL) ODB_FILE=$(call results,$(LEVEL))/3_place.odb $(OPENROAD) -exit -no_init scripts/check_utilization.tcl || status=1; \
	ODB_FILE=$(call results,$(LEVEL))/$(target_stage).odb $(OPENROAD) -exit -no_init scripts/check_slvt.tcl || status=1; \
	$(call orfs,$(LEVEL)) SLICE_VIEWS=$(views) ODB_FILE=$(call results,$(LEVEL))/$(target_stage).odb \
	  run RUN_SCRIPT=$(CURDIR)/scripts/check_port_skew.tcl RUN_LOG_NAME_STEM=port_skew > $(build)/$(LEVEL)/port_skew.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)  " $(build)/$(LEVEL)/port_skew.log; \
	exit $$status

# each case must fail on the line that its first comment names; the utilization
# and channel cases read the placed database, as target-run does
target-cases: slice-place joiner-place
	for entry in slice:utilization_cells_lost joiner:channel_wide slice:slvt_swapped; do \
	  level=$${entry%%:*}; case=tests/cases/$${entry#*:}.tcl; \
	  script=scripts/check_$$(case $$case in *slvt*) echo slvt;; *) echo utilization;; esac).tcl; \
	  stage=$$(case $$case in *slvt*) echo $(target_stage);; *) echo 3_place;; esac); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if CASE=$$case LEVEL=$$level ODB_FILE=$(build)/$$level/results/asap7/$$level/base/$$stage.odb \
	      $(OPENROAD) -exit -no_init $$script > $(build)/$$level/case.log; then \
	    echo "$$case: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^$$expect" $(build)/$$level/case.log || { echo "$$case: failed, but not on '$$expect'"; exit 1; }; \
	  echo "$$case: refused on '$$expect'"; \
	done
	if $(call orfs,slice) CASE=$(CURDIR)/tests/cases/port_skew_late.tcl ODB_FILE=$(call results,slice)/$(target_stage).odb \
	    run RUN_SCRIPT=$(CURDIR)/scripts/check_port_skew.tcl RUN_LOG_NAME_STEM=port_skew_case > $(build)/slice/case.log; then \
	  echo "tests/cases/port_skew_late.tcl: accepted, but it must fail"; exit 1; \
	fi
	grep "^FAIL  clk" $(build)/slice/case.log

# flat timing across the hierarchy: both final netlists, the top linked through
# the slice's netlist, each slice's parasitics read at its instance path, one
# corner a session; the case leaves one slice's parasitics out and must fail
.PHONY: flat-timing flat-timing-case flat-run
flat_dir := $(build)/flat
flat_libs = $(shell $(call orfs,slice) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
FLAT_CORNER ?= slow
FLAT_MODE ?= func

# the four cases run side by side, one thread and about 5 GB each
flat-timing: slice-final joiner-final
	mkdir -p $(flat_dir)
	status=0; \
	jobs=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory flat-run FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(flat_dir)/$${mode}_$$corner \
	      > $(flat_dir)/$${mode}_$$corner.out 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	cat $(flat_dir)/*_*.out; \
	exit $$status

flat-timing-case: slice-final joiner-final
	if $(MAKE) --no-print-directory flat-run FLAT_OUT=$(flat_dir)/case FLAT_CASE=$(CURDIR)/tests/cases/flat_timing_slice_unread.tcl \
	    > $(flat_dir)/case.log 2>&1; then \
	  cat $(flat_dir)/case.log; echo "flat timing passed with a slice's parasitics left out"; exit 1; \
	fi
	grep "^$$(sed -n 's/^# expect: //p' tests/cases/flat_timing_slice_unread.tcl)" $(flat_dir)/case.log

flat-run:
	mkdir -p $(flat_dir)
	FLAT_MODE=$(FLAT_MODE) FLAT_LIBS="$(call flat_libs,$(shell echo $(FLAT_CORNER) | tr a-z A-Z))" FLAT_VIEW=$(views)/joiner_slice_$(FLAT_CORNER).lib \
	  FLAT_TOP_ODB=$(call results,joiner)/6_final.odb FLAT_TOP_SPEF=$(call results,joiner)/6_final.spef \
	  FLAT_SDC=$(CURDIR)/constraints/joiner_$(FLAT_MODE).sdc FLAT_REFERENCE=$(FLAT_OUT).reference \
	  $(OPENROAD) -exit -no_init scripts/flat_reference.tcl > $(FLAT_OUT).reference.log 2>&1 \
	  || { tail -20 $(FLAT_OUT).reference.log; exit 1; }
	grep "^reference of" $(FLAT_OUT).reference.log
	FLAT_REFERENCE=$(FLAT_OUT).reference FLAT_MODE=$(FLAT_MODE) FLAT_CORNER=$(FLAT_CORNER) FLAT_LIBS="$(call flat_libs,$(shell echo $(FLAT_CORNER) | tr a-z A-Z))" \
	  FLAT_SLICE_NETLIST=$(call results,slice)/6_final.v FLAT_SLICE_SPEF=$(call results,slice)/6_final.spef \
	  FLAT_TOP_NETLIST=$(call results,joiner)/6_final.v FLAT_TOP_SPEF=$(call results,joiner)/6_final.spef \
	  FLAT_SDC=$(CURDIR)/constraints/joiner_$(FLAT_MODE).sdc FLAT_REPORT=$(FLAT_OUT).txt $(if $(FLAT_CASE),FLAT_CASE=$(FLAT_CASE)) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)  " $(FLAT_OUT).log; \
	test $$status -eq 0 && grep -q "^hold_wns_ps" $(FLAT_OUT).txt

# views for chip integration at each level, in $(HANDOFF_DIR)/LEVEL; the
# layout, netlist and parasitics are the flow's own, written beside the final
# database under its name, and the second revision names its own databases,
# slice views, mode constraints and folder
HANDOFF_DIR ?= $(build)/handoff
HANDOFF_SLICE_ODB ?= $(call results,slice)/6_final.odb
HANDOFF_JOINER_ODB ?= $(call results,joiner)/6_final.odb
HANDOFF_SLICE_VIEWS ?= $(views)
HANDOFF_SLICE_SDC ?= constraints/slice
HANDOFF_JOINER_SDC ?= constraints/joiner
handoff_corners := slow typical fast
handoff_modes := func shift
handoff_odb.slice = $(HANDOFF_SLICE_ODB)
handoff_odb.joiner = $(HANDOFF_JOINER_ODB)
handoff_sdc.slice = $(HANDOFF_SLICE_SDC)
handoff_sdc.joiner = $(HANDOFF_JOINER_SDC)
handoff_design.slice := joiner_slice
handoff_design.joiner := joiner
handoff_views = $(addprefix $(1)/$(handoff_design.$(2)),.gds .lef .v \
  $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) $(foreach mode,$(handoff_modes),_$(mode).sdc))
handoff_inputs = $(foreach extension,odb gds v spef,$(basename $(handoff_odb.$(1))).$(extension)) \
  $(foreach mode,$(handoff_modes),$(handoff_sdc.$(1))_$(mode).sdc) $(foreach mode,$(handoff_modes),constraints/$(1)_$(mode).sdc) flow/common/handoff_sdc.tcl \
  $(HANDOFF_SLICE_VIEWS)/joiner_slice.lef $(foreach corner,$(handoff_corners),$(HANDOFF_SLICE_VIEWS)/joiner_slice_$(corner).lib)

.PHONY: handoff handoff-slice handoff-joiner handoff-run handoff-check handoff-case
handoff: handoff-slice handoff-joiner

handoff-slice:
	$(PYTHON) scripts/stage.py --stamp $(HANDOFF_DIR)/stamps/slice --input $(call handoff_inputs,slice) \
	  --output $(call handoff_views,$(HANDOFF_DIR)/slice,slice) -- $(MAKE) --no-print-directory handoff-run LEVEL=slice

handoff-joiner:
	$(PYTHON) scripts/stage.py --stamp $(HANDOFF_DIR)/stamps/joiner --input $(call handoff_inputs,joiner) flow/slice/views.tcl \
	  --output $(call handoff_views,$(HANDOFF_DIR)/joiner,joiner) -- $(MAKE) --no-print-directory handoff-run LEVEL=joiner

handoff_out = $(HANDOFF_DIR)/$(LEVEL)
handoff_work = $(HANDOFF_DIR)/work/$(LEVEL)
handoff_stem = $(basename $(handoff_odb.$(LEVEL)))
handoff_name = $(handoff_out)/$(handoff_design.$(LEVEL))
handoff_time = /usr/bin/time -a -o $(handoff_work)/resources.txt -f "$(1) %e s %M kB"
handoff_libs = $(shell $(call orfs,$(LEVEL)) print-$(1) | sed -n 's/^$(1): //p')

# each session writes one corner's Liberty or one mode's constraints, and its
# time and peak memory go to resources.txt
handoff-run:
	rm -rf $(handoff_out) $(handoff_work)
	mkdir -p $(handoff_out) $(handoff_work)

	$(call handoff_time,gds) cp $(handoff_stem).gds $(handoff_name).gds
	$(call handoff_time,netlist) cp $(handoff_stem).v $(handoff_name).v
	for corner in $(handoff_corners); do \
	  $(call handoff_time,spef_$$corner) cp $(handoff_stem).spef $(handoff_name)_$$corner.spef || exit 1; \
	done

	$(MAKE) --no-print-directory handoff-$(LEVEL)-timing

	for mode in $(handoff_modes); do \
	  $(call handoff_time,sdc_$$mode) $(call orfs,$(LEVEL)) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	    ODB_FILE=$(handoff_odb.$(LEVEL)) SPEF_FILE=$(handoff_stem).spef MODE_SDC=$(abspath $(handoff_sdc.$(LEVEL)))_$$mode.sdc \
	    HANDOFF_SDC=$(handoff_name)_$$mode.sdc run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=handoff_sdc_$$mode > $(handoff_work)/sdc_$$mode.log 2>&1 || { tail -n 20 $(handoff_work)/sdc_$$mode.log; exit 1; }; \
	done
	cat $(handoff_work)/resources.txt
	$(MAKE) --no-print-directory handoff-check

# the second revision's slice, from its ECO database and views, with the
# constraints that carry the budget of sts_replay; its top has no database yet
.PHONY: handoff-eco
handoff-eco: slice-eco
	$(MAKE) --no-print-directory handoff-slice HANDOFF_DIR=$(build)/handoff_eco \
	  HANDOFF_SLICE_ODB=$(eco_slice_results)/6_final.odb HANDOFF_SLICE_VIEWS=$(eco_slice_views) \
	  HANDOFF_SLICE_SDC=constraints/slice_eco

# the slice's timing views are those that the top was built with
.PHONY: handoff-slice-timing handoff-joiner-timing
handoff-slice-timing:
	$(call handoff_time,lef) cp $(HANDOFF_SLICE_VIEWS)/joiner_slice.lef $(handoff_name).lef
	for corner in $(handoff_corners); do \
	  $(call handoff_time,lib_$$corner) cp $(HANDOFF_SLICE_VIEWS)/joiner_slice_$$corner.lib $(handoff_name)_$$corner.lib || exit 1; \
	done

# one corner a session, through the slices' views of that corner, from the
# constraints without port drivers, which write_timing_model would count into
# every arc; the abstract is written in every session, the last one stays
handoff-joiner-timing:
	sed '/set_driving_cell/d' $(handoff_sdc.joiner)_func.sdc > $(handoff_work)/timing_view.sdc
	for corner in $(handoff_corners); do \
	  $(call handoff_time,lib_$$corner) $(call orfs,joiner) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	    TYPICAL_LIB_FILES="$(call handoff_libs,TC_NLDM_LIB_FILES) $(HANDOFF_SLICE_VIEWS)/joiner_slice_typical.lib" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(handoff_out) ODB_FILE=$(handoff_odb.joiner) SPEF_FILE=$(handoff_stem).spef \
	    SDC_FILE=$(handoff_work)/timing_view.sdc run RUN_SCRIPT=$(CURDIR)/flow/slice/views.tcl \
	    RUN_LOG_NAME_STEM=handoff_views_$$corner > $(handoff_work)/lib_$$corner.log 2>&1 \
	    || { tail -n 20 $(handoff_work)/lib_$$corner.log; exit 1; }; \
	  grep "FLW-0951" $(handoff_work)/lib_$$corner.log; \
	done

# every view must be there, not empty, and each Liberty must be its own corner's
handoff-check:
	status=0; \
	for view in $(call handoff_views,$(handoff_out),$(LEVEL)); do \
	  if [ ! -s $$view ]; then echo "FAIL  missing or empty $$view"; status=1; fi; \
	done; \
	for corner in $(handoff_corners); do \
	  lib=$(handoff_name)_$$corner.lib; \
	  if [ -s $$lib ] && ! grep -q "^library ($(handoff_design.$(LEVEL))_$$corner)" $$lib; then \
	    echo "FAIL  $$lib is not the $$corner corner's"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "PASS  $(LEVEL): $(words $(call handoff_views,$(handoff_out),$(LEVEL))) views in $(handoff_out)"

# a hand-off folder with one empty view must fail on it
handoff-case:
	if $(MAKE) --no-print-directory handoff-check LEVEL=slice HANDOFF_DIR=$(CURDIR)/tests/cases/handoff_empty \
	    > $(build)/handoff_case.log 2>&1; then \
	  cat $(build)/handoff_case.log; echo "handoff-check passed an empty view"; exit 1; \
	fi
	cat $(build)/handoff_case.log
	grep -q "^FAIL  missing or empty .*/joiner_slice_typical.spef" $(build)/handoff_case.log

# cells that the second revision's physical ECO adds, removes, resizes, moves
# or takes from the spares, against the first revision's final database, within
# the specification's limit for the level
ECO_COUNT_LEVEL ?= slice
ECO_COUNT_BEFORE ?= $(call results,$(ECO_COUNT_LEVEL))/6_final.odb
ECO_COUNT_AFTER ?=
ECO_COUNT_CASE_LEVEL ?= joiner
eco_count_limit.slice := 200
eco_count_limit.joiner := 20
eco_count_dir := $(build)/eco_count
eco_count_other.slice := joiner
eco_count_other.joiner := slice

.PHONY: eco-count eco-count-case
eco-count:
	@test -n "$(eco_count_limit.$(ECO_COUNT_LEVEL))" || { echo "FAIL  ECO_COUNT_LEVEL '$(ECO_COUNT_LEVEL)' is neither slice nor joiner"; exit 1; }
	@test -n "$(ECO_COUNT_AFTER)" || { echo "FAIL  no ECO_COUNT_AFTER database given"; exit 1; }
	ECO_COUNT_BEFORE=$(ECO_COUNT_BEFORE) ECO_COUNT_AFTER=$(ECO_COUNT_AFTER) ECO_COUNT_LIMIT=$(eco_count_limit.$(ECO_COUNT_LEVEL)) \
	  $(OPENROAD) -no_splash -exit -no_init scripts/eco_count.tcl

# the database against itself must pass with no cell, and one change of each
# kind on the slice must be counted once; one cell over the limit moved by a
# site, a truncated database, a missing one and the other level's must each fail
eco-count-case:
	mkdir -p $(eco_count_dir)
	ODB_FILE=$(call results,slice)/6_final.odb CASE_ODB=$(eco_count_dir)/kinds.odb \
	  $(OPENROAD) -no_splash -exit -no_init tests/cases/eco_count_kinds.tcl
	$(MAKE) --no-print-directory eco-count ECO_COUNT_LEVEL=slice ECO_COUNT_BEFORE=$(call results,slice)/6_final.odb \
	  ECO_COUNT_AFTER=$(eco_count_dir)/kinds.odb > $(eco_count_dir)/kinds.log 2>&1; status=$$?; \
	cat $(eco_count_dir)/kinds.log; \
	test $$status -eq 0 && grep -q "^$$(sed -n 's/^# expect: //p' tests/cases/eco_count_kinds.tcl)$$" $(eco_count_dir)/kinds.log \
	  && grep -q "^pins added 1, removed 0, moved 1$$" $(eco_count_dir)/kinds.log \
	  && grep -q "^filler and tap cells (not counted): added 1, removed 1, changed 0$$" $(eco_count_dir)/kinds.log \
	  && grep -q "^PASS  eco cells 5 of at most 200$$" $(eco_count_dir)/kinds.log
	$(eval case_from := $(call results,$(ECO_COUNT_CASE_LEVEL))/6_final.odb)
	$(eval case_limit := $(eco_count_limit.$(ECO_COUNT_CASE_LEVEL)))
	$(MAKE) --no-print-directory eco-count ECO_COUNT_LEVEL=$(ECO_COUNT_CASE_LEVEL) ECO_COUNT_BEFORE=$(case_from) \
	  ECO_COUNT_AFTER=$(case_from) > $(eco_count_dir)/same.log 2>&1; status=$$?; \
	cat $(eco_count_dir)/same.log; \
	test $$status -eq 0 && grep -q "^PASS  eco cells 0 of at most $(case_limit)$$" $(eco_count_dir)/same.log
	ODB_FILE=$(case_from) CASE_CELLS=$$(($(case_limit) + 1)) CASE_ODB=$(eco_count_dir)/moved.odb \
	  $(OPENROAD) -no_splash -exit -no_init tests/cases/eco_count_moved.tcl
	if $(MAKE) --no-print-directory eco-count ECO_COUNT_LEVEL=$(ECO_COUNT_CASE_LEVEL) ECO_COUNT_BEFORE=$(case_from) \
	    ECO_COUNT_AFTER=$(eco_count_dir)/moved.odb > $(eco_count_dir)/moved.log 2>&1; then \
	  cat $(eco_count_dir)/moved.log; echo "eco-count passed $$(($(case_limit) + 1)) moved cells"; exit 1; \
	fi
	cat $(eco_count_dir)/moved.log
	grep -q "^$$(sed -n 's/^# expect: //p' tests/cases/eco_count_moved.tcl) $$(($(case_limit) + 1)) of at most $(case_limit)$$" \
	  $(eco_count_dir)/moved.log
	head -c 1000000 $(case_from) > $(eco_count_dir)/truncated.odb
	for after in $(eco_count_dir)/truncated.odb $(eco_count_dir)/missing.odb \
	    $(call results,$(eco_count_other.$(ECO_COUNT_CASE_LEVEL)))/6_final.odb; do \
	  if $(MAKE) --no-print-directory eco-count ECO_COUNT_LEVEL=$(ECO_COUNT_CASE_LEVEL) ECO_COUNT_BEFORE=$(case_from) \
	      ECO_COUNT_AFTER=$$after > $(eco_count_dir)/error.log 2>&1; then \
	    cat $(eco_count_dir)/error.log; echo "eco-count passed $$after"; exit 1; \
	  fi; \
	  grep "^FAIL  eco count not run: " $(eco_count_dir)/error.log || { cat $(eco_count_dir)/error.log; exit 1; }; \
	done

# release: every level from the checkout to GDS, the sign-off command on each,
# the views for integration, then the project's own checks on the final
# databases; every step runs, and the target fails if any did. The slice's
# sign-off runs beside the top's build, and the top's beside the checks, which
# need none of its results.
SIGNOFF_FLAGS ?=
SLICE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
.PHONY: signoff
signoff: slice-files slice-views
	mkdir -p $(build)
	status=0; \
	signoff run signoff/slice.toml $(SLICE_SIGNOFF_FLAGS) > $(build)/signoff_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory joiner-files || status=1; \
	wait $$slice || status=1; \
	cat $(build)/signoff_slice.log; \
	signoff run signoff/joiner.toml $(SIGNOFF_FLAGS) > $(build)/signoff_joiner.log 2>&1 & joiner=$$!; \
	for target in handoff handoff-case scan-check x-check x-check-cases target-checks target-cases flat-timing flat-timing-case \
	    slice-check joiner-check check-floorplan-cases; do \
	  $(MAKE) --no-print-directory $$target scan_stage=6_final target_stage=6_final || { echo "FAIL  $$target"; status=1; }; \
	done; \
	wait $$joiner || status=1; \
	cat $(build)/signoff_joiner.log; \
	exit $$status

# checks of every landing

.PHONY: ci ci-function ci-flow model-tests model early-slice early-joiner
ci:
	mkdir -p $(build)
	$(MAKE) --no-print-directory ci-function > $(build)/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow VIEWS_FROM=place; flow=$$?; \
	wait $$function; function_status=$$?; cat $(build)/ci-function.log; \
	test $$flow -eq 0 && test $$function_status -eq 0

ci-function: model-tests
	signoff run signoff/slice.toml --only lock,design,bench,mutants,coverage --out $(build)/ci/slice
	signoff run signoff/joiner.toml --only lock,design,bench,mutants,coverage --out $(build)/ci/joiner
	$(MAKE) --no-print-directory eco-sources eco-sources-case
	signoff run signoff/slice_eco.toml --only lock,design,bench --out $(build)/ci/slice_eco
	signoff run signoff/joiner_eco.toml --only lock,design,bench --out $(build)/ci/joiner_eco
	$(MAKE) --no-print-directory eco-bench-case

ci-flow: slice-check check-floorplan-cases scan-check-slice scan-check-cut x-check x-check-cases early-slice early-joiner

model-tests:
	cd model && $(PYTHON) test_fp32.py && $(PYTHON) test_secded.py && $(PYTHON) test_joiner_ref.py

# the protocol models take several minutes, so they stay outside CI
model:
	$(MAKE) -C model BUILD=$(build)/model

early-slice: slice-place
	signoff run signoff/slice.toml --early $(call results,slice)/3_place.odb

early-joiner: joiner-synth
	signoff run signoff/joiner.toml --early $(call results,joiner)/1_2_yosys.v

# second revision: a copy of the frozen rtl/, macros/ and tb/ with the patches
# of eco/ applied; the sums make the copy again whenever a patch or a frozen
# file changes, and a hunk that needs fuzz or does not apply stops the target
.PHONY: eco-sources eco-sums eco-sources-case
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
eco_dir := $(build)/eco
eco_patches = $(ECO_PATCHES)
eco_inputs = $(eco_patches) $(sort $(wildcard rtl/* macros/* tb/*))

eco-sources: $(eco_dir)/applied

eco-sums:
	mkdir -p $(eco_dir)
	sha256sum $(eco_inputs) > $(eco_dir)/inputs.sha256.new
	if cmp -s $(eco_dir)/inputs.sha256.new $(eco_dir)/inputs.sha256; then \
	  rm $(eco_dir)/inputs.sha256.new; \
	else \
	  mv $(eco_dir)/inputs.sha256.new $(eco_dir)/inputs.sha256; \
	fi

$(eco_dir)/inputs.sha256: eco-sums
	@true

$(eco_dir)/applied: $(eco_dir)/inputs.sha256
	rm -rf $(eco_dir)/rtl $(eco_dir)/macros $(eco_dir)/tb $@
	cp -r rtl macros tb $(eco_dir)/
	for patch in $(eco_patches); do \
	  patch -d $(eco_dir) -p1 --fuzz=0 --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# a hunk whose context the frozen RTL lacks must stop the copy
eco-sources-case:
	mkdir -p $(build)/eco_case
	if $(MAKE) --no-print-directory eco-sources BUILD=$(build)/eco_case \
	    ECO_PATCHES="$(ECO_PATCHES) tests/cases/eco_stale_hunk.patch" > $(build)/eco_case/case.log 2>&1; then \
	  cat $(build)/eco_case/case.log; echo "tests/cases/eco_stale_hunk.patch: applied, but it must fail"; exit 1; \
	fi
	grep "FAILED" $(build)/eco_case/case.log
	test ! -e $(build)/eco_case/eco/applied

# the second revision's bench against the first revision's RTL must fail its runs
.PHONY: eco-bench-case
eco-bench-case: eco-sources
	if signoff run tests/cases/joiner_eco_rtl_rev1.toml --only design,bench --out $(build)/eco_bench_case \
	    > $(build)/eco_bench_case.log 2>&1; then \
	  cat $(build)/eco_bench_case.log; echo "tests/cases/joiner_eco_rtl_rev1.toml: the bench passed the first revision's RTL"; exit 1; \
	fi
	grep "FAIL  bench" $(build)/eco_bench_case.log
	grep "fail run/test=reuse" $(build)/eco_bench_case.log

# second revision of the slice: the patch's logic as netlist edits on the first
# revision's final database (flow/slice/eco_rev2.tcl), then the flow's own
# final report, GDS merge and timing views, under $(eco_slice); synthesis of
# the patched RTL gives sign-off's netlist to compare against
.PHONY: slice-eco slice-eco-synth slice-eco-route slice-eco-final slice-eco-gds slice-eco-views slice-eco-run
eco_slice := $(build)/slice_eco
eco_slice_results := $(eco_slice)/results/asap7/slice/base
eco_slice_views := $(eco_slice)/views
eco_slice_stage = $(PYTHON) scripts/stage.py --stamp $(eco_slice)/stamps/$(1)
eco_slice_config := $(slice_route) constraints/slice_eco_func.sdc
eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
  WORK_HOME=$(eco_slice) NUM_CORES=$(NUM_CORES) RTL_DIR=$(eco_dir)/rtl DONT_USE_CELLS='$(dont_use)'
ECO_SLICE_CORES ?= 4

slice-eco: slice-eco-synth slice-eco-gds slice-eco-views
	cp $(eco_slice_results)/1_2_yosys.v $(eco_slice)/synth.v
	cp $(eco_slice_results)/6_final.odb $(eco_slice)/final.odb
	cp $(eco_slice_results)/6_final.gds $(eco_slice)/final.gds

slice-eco-synth: eco-sources
	$(call eco_slice_stage,synth) --input $(eco_dir)/inputs.sha256 $(slice_config) \
	  --output $(eco_slice_results)/1_2_yosys.v -- $(eco_orfs) do-yosys-canonicalize do-yosys

slice-eco-route: slice-final
	$(call eco_slice_stage,route) --after $(call stamp,slice,final) --input $(eco_slice_config) flow/slice/eco_rev2.tcl \
	  --output $(eco_slice_results)/6_1_fill.odb $(eco_slice_results)/6_1_fill.sdc \
	  -- $(MAKE) --no-print-directory slice-eco-run NUM_CORES=$(ECO_SLICE_CORES)

# the routed database keeps the first revision's constraints as written by the
# flow; sign-off and the views read the second revision's own
slice-eco-run:
	mkdir -p $(eco_slice_results)
	rm -f $(eco_slice_results)/6_1_fill.odb
	$(eco_orfs) ECO_INPUT_ODB=$(call results,slice)/6_final.odb run RUN_SCRIPT=$(CURDIR)/flow/slice/eco_rev2.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	cp $(call results,slice)/6_final.sdc $(eco_slice_results)/5_route.sdc
	cp $(call results,slice)/6_final.sdc $(eco_slice_results)/6_1_fill.sdc

slice-eco-final: slice-eco-route
	$(call eco_slice_stage,final) --after $(eco_slice)/stamps/route --input $(eco_slice_config) \
	  --output $(eco_slice_results)/6_final.odb $(eco_slice_results)/6_final.spef $(eco_slice_results)/6_final.v \
	  -- $(eco_orfs) NUM_CORES=$(ECO_SLICE_CORES) do-6_final.sdc do-6_report

slice-eco-gds: slice-eco-final
	$(call eco_slice_stage,gds) --after $(eco_slice)/stamps/final --input $(eco_slice_config) \
	  --output $(eco_slice_results)/6_final.gds -- $(eco_orfs) do-gds

slice-eco-views: slice-eco-final
	$(call eco_slice_stage,views) --after $(eco_slice)/stamps/final --input $(eco_slice_config) flow/slice/views.tcl \
	  --output $(eco_slice_views)/joiner_slice.lef $(eco_slice_views)/joiner_slice_slow.lib \
	    $(eco_slice_views)/joiner_slice_fast.lib $(eco_slice_views)/joiner_slice_typical.lib \
	  -- $(MAKE) --no-print-directory slice-eco-views-run

.PHONY: slice-eco-views-run
slice-eco-views-run:
	mkdir -p $(eco_slice_views)
	for corner in slow fast typical; do \
	  $(eco_orfs) VIEW_CORNER=$$corner VIEW_DIR=$(eco_slice_views) ODB_FILE=$(eco_slice_results)/6_final.odb \
	    SPEF_FILE=$(eco_slice_results)/6_final.spef SDC_FILE=$(CURDIR)/constraints/slice_eco_func.sdc \
	    run RUN_SCRIPT=$(CURDIR)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# timing of the second revision's routed slice against its own constraints,
# one corner a session
.PHONY: slice-eco-report
slice-eco-report: slice-eco-final
	mkdir -p $(eco_slice)/reports
	for corner in slow fast; do \
	  $(eco_orfs) REPORT_CORNER=$$corner REPORT_STAGE=final REPORT_FILE=$(eco_slice)/reports/final_$$corner.txt \
	    ODB_FILE=$(eco_slice_results)/6_final.odb SDC_FILE=$(CURDIR)/constraints/slice_eco_func.sdc \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_final_$$corner || exit 1; \
	  cat $(eco_slice)/reports/final_$$corner.txt; \
	done
