BUILD ?= build/jpegdec
THREADS ?= 4
CPUS ?= 0-3

OPENROAD = taskset -c $(CPUS) openroad -exit -no_init -threads $(THREADS)
STAGE = scripts/run_stage.sh
export BUILD

RTL ?= $(sort $(wildcard rtl/*.sv))
SDC = flow/jpegdec_func.sdc flow/jpegdec_shift.sdc
COMMON = flow/setup.tcl $(SDC)

.PHONY: all synth floorplan place report image ci model cases check-floorplan early lanes clean

all: report

# SYNTHESIS
ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(abspath $(BUILD))/orfs FLOW_VARIANT=base VERILOG_FILES="$(abspath $(RTL))"
ORFS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/jpegdec/base

synth:
	@mkdir -p $(BUILD)/logs
	$(STAGE) $(BUILD)/stamps/synth "$(RTL) flow/config.mk flow/synth_canonicalize.tcl $(SDC)" $(BUILD)/1_synth.v \
	  sh -c '$(ORFS) clean_synth && $(ORFS) do-yosys-canonicalize do-yosys \
	    && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v \
	    && cp $(BUILD)/orfs/reports/ihp-sg13g2/jpegdec/base/synth_stat.txt $(BUILD)/logs/1_synth_stat.txt'

# FLOORPLAN
floorplan: synth
	$(STAGE) $(BUILD)/stamps/2_1_floorplan "flow/floorplan.tcl $(COMMON) $(BUILD)/1_synth.v" $(BUILD)/2_1_floorplan.odb \
	  $(OPENROAD) -log $(BUILD)/logs/2_1_floorplan.log flow/floorplan.tcl
	$(STAGE) $(BUILD)/stamps/2_2_scan "flow/scan_replace.tcl $(COMMON) $(BUILD)/2_1_floorplan.odb" $(BUILD)/2_2_scan.odb \
	  $(OPENROAD) -log $(BUILD)/logs/2_2_scan.log flow/scan_replace.tcl
	$(STAGE) $(BUILD)/stamps/2_3_macros "flow/macro_place.tcl $(COMMON) $(BUILD)/2_2_scan.odb" $(BUILD)/2_3_macros.odb \
	  $(OPENROAD) -log $(BUILD)/logs/2_3_macros.log flow/macro_place.tcl
	$(STAGE) $(BUILD)/stamps/2_4_pins "flow/pin_place.tcl $(COMMON) $(BUILD)/2_3_macros.odb" $(BUILD)/2_4_pins.odb \
	  $(OPENROAD) -log $(BUILD)/logs/2_4_pins.log flow/pin_place.tcl
	$(STAGE) $(BUILD)/stamps/2_5_power "flow/power_grid.tcl $(COMMON) $(BUILD)/2_4_pins.odb" $(BUILD)/2_floorplan.odb \
	  $(OPENROAD) -log $(BUILD)/logs/2_5_power.log flow/power_grid.tcl

# PLACEMENT
place: floorplan
	$(STAGE) $(BUILD)/stamps/3_1_global "flow/global_place.tcl $(COMMON) $(BUILD)/2_floorplan.odb" $(BUILD)/3_1_global.odb \
	  $(OPENROAD) -log $(BUILD)/logs/3_1_global.log flow/global_place.tcl
	$(STAGE) $(BUILD)/stamps/3_2_scan_chains "flow/scan_stitch.tcl $(COMMON) $(BUILD)/3_1_global.odb" $(BUILD)/3_2_scan_chains.odb \
	  $(OPENROAD) -log $(BUILD)/logs/3_2_scan_chains.log flow/scan_stitch.tcl
	$(STAGE) $(BUILD)/stamps/3_3_detail "flow/detail_place.tcl $(COMMON) $(BUILD)/3_2_scan_chains.odb" $(BUILD)/3_place.odb \
	  $(OPENROAD) -log $(BUILD)/logs/3_3_detail.log flow/detail_place.tcl

report: place
	$(STAGE) $(BUILD)/stamps/3_report "flow/report_timing.tcl $(COMMON) $(BUILD)/3_place.odb" $(BUILD)/reports/3_place_timing.rpt \
	  $(OPENROAD) -log $(BUILD)/logs/3_report.log flow/report_timing.tcl

image: place
	@mkdir -p $(BUILD)/reports
	$(OPENROAD) -log $(BUILD)/logs/3_def.log flow/write_def.tcl
	python3 scripts/layout_image.py

# CHECKS
check-floorplan: place
	$(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

early: place
	signoff run signoff/jpegdec.toml --early $(BUILD)/3_place.odb

# LANE COUNTS
# Sign-off builds the design at 4 lanes only. This check builds it at 8 and 16 lanes as well, runs
# the design's bench and the port bench there, and runs at all three counts every refinement case
# of the rate bench (rate_refine8, the dense case, four seeds each of the sparse, wide and long
# cases, and two each of the 1,024-block long and wide cases), final passes whose components end in
# one-block groups or in half a DC page, and the decodes of images that end with a DC refinement
# scan, among them images whose AC refinement symbols lie past the symbol cache. Verilator's -G
# reaches only the top module, which is the bench, so each
# count compiles a copy of rtl/jpegdec.sv with its LANES default changed, and the benches stay as
# sign-off compiles them. A run passes when its log holds no BENCH FAIL and its last
# line, Verilator's own lines aside, is BENCH PASS. A refinement run must also print the limit
# max(8, 64 / LANES), which shows that the copy took effect. The kit's Liberty gives the clock gate
# no function, so its model comes from the scan bench's cells.
LANES_WIDE = 8 16
LANE_COUNTS = 4 $(LANES_WIDE)
LANES_LINE = parameter int LANES = 4
LANES_CORES ?= 6
LANES_SECONDS ?= 600
LANES_BUILD = $(BUILD)/lanes
LANES_REFINE = rate_refine8 rate_refine_dense \
  $(foreach kind,sparse wide long,rate_refine_$(kind) $(foreach number,2 3 4,rate_refine_$(kind)_$(number))) \
  $(foreach kind,long wide,rate_refine_$(kind)_large rate_refine_$(kind)_large_2)
LANES_FINAL = rate_final444_tail rate_final444_half
LANES_DECODE = dc_refine_last $(foreach kind,gray 420 444,$(foreach number,1 2,dc_refine_last_$(kind)_$(number))) \
  $(foreach kind,gray 420 444,$(foreach number,1 2,refine_exit_code_$(kind)_$(number)))
LANES_SRAM = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANES_RTL = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
LANES_MACROS = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["macros"])')
LANES_MODELS = $(foreach macro,$(LANES_MACROS),$(LANES_SRAM)/$(macro).v) \
  $(LANES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(LANES_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/scan_shift_cells.v

# Files or plusargs entries of a bench, the design's own ahead of the extra ones, with spaces as ~
LANES_BENCH = python3 -c 'import json, sys, tomllib; top, key = sys.argv[1:]; \
  benches = [json.load(open("design.json"))["bench"], *tomllib.load(open("signoff/jpegdec.toml", "rb"))["extra_bench"]]; \
  print(*[item.replace(" ", "~") for item in next(bench for bench in benches if bench["top"] == top)[key]])'

# Runs as lanes, bench, name and plusargs, functional ones first
comma = ,
lanes_runs = $(foreach entry,$(shell $(LANES_BENCH) $(1) plusargs),\
  "$(2) $(1) $(subst ~,$(comma),$(subst +,,$(entry))) $(entry)")
LANES_RUNS = $(foreach lanes,$(LANES_WIDE),$(call lanes_runs,jpegdec_tb,$(lanes)) $(call lanes_runs,jpegdec_port_tb,$(lanes))) \
  $(foreach case,$(LANES_REFINE),$(foreach lanes,$(LANE_COUNTS),\
    "$(lanes) jpegdec_rate_tb $(case) +test=refine_block_cycles~+case=$(case)")) \
  $(foreach case,$(LANES_FINAL),$(foreach lanes,$(LANE_COUNTS),\
    "$(lanes) jpegdec_rate_tb $(case) +test=final_block_cycles~+case=$(case)")) \
  $(foreach case,$(LANES_DECODE),$(foreach lanes,$(LANE_COUNTS),\
    "$(lanes) jpegdec_rate_tb $(case) +test=decode~+case=$(case)~+done_delay=15"))
LANES_BUILDS = $(foreach lanes,$(LANES_WIDE),lanes-build-$(lanes)-jpegdec_tb lanes-build-$(lanes)-jpegdec_port_tb) \
  $(foreach lanes,$(LANE_COUNTS),lanes-build-$(lanes)-jpegdec_rate_tb)

# One run, with xargs giving lanes, bench, name and plusargs. Verilator seeds as sign-off does.
LANES_RUN = folder=$(LANES_BUILD)/lanes$$1/$$2; [ -x $$folder/obj/$$2 ] || exit 0; \
  timeout $(LANES_SECONDS) $$folder/obj/$$2 +verilator+seed+1 $$(echo $$4 | tr "~" " ") +period_ns=7.5 \
    > $$folder/runs/$$3.log 2>&1; \
  echo $$? > $$folder/runs/$$3.code

lanes:
	@start=$$(date +%s); status=0; passed=0; count=0; \
	mkdir -p $(LANES_BUILD); \
	rm -rf $(LANES_BUILD)/lanes*/*/runs; \
	grep -qx '  $(LANES_LINE)' rtl/jpegdec.sv \
	  || { echo "lanes: rtl/jpegdec.sv has no line '  $(LANES_LINE)', so no copy can be made"; exit 1; }; \
	for lanes in $(LANE_COUNTS); do \
	  mkdir -p $(LANES_BUILD)/lanes$$lanes; \
	  sed "s/^  $(LANES_LINE)\$$/  parameter int LANES = $$lanes/" rtl/jpegdec.sv > $(LANES_BUILD)/lanes$$lanes/jpegdec.sv; \
	  grep -qx "  parameter int LANES = $$lanes" $(LANES_BUILD)/lanes$$lanes/jpegdec.sv \
	    || { echo "lanes: the copy of rtl/jpegdec.sv for $$lanes lanes has no line '  parameter int LANES = $$lanes'"; exit 1; }; \
	done; \
	printf '%s\n' $(LANES_RUNS) > $(LANES_BUILD)/runs; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(LANES_CORES) $(LANES_BUILDS) || status=1; \
	xargs -P $(LANES_CORES) -L 1 sh -c '$(LANES_RUN)' run < $(LANES_BUILD)/runs; \
	while read lanes bench name plusargs; do \
	  folder=$(LANES_BUILD)/lanes$$lanes/$$bench; log=$$folder/runs/$$name.log; \
	  figure=-; limit=-; reason=; \
	  if [ ! -x $$folder/obj/$$bench ]; then \
	    reason="not built, see $$folder/build.log"; \
	  elif [ ! -s $$log ]; then \
	    reason="no log"; \
	  else \
	    code=$$(cat $$folder/runs/$$name.code 2>/dev/null); \
	    last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	    if [ $$bench = jpegdec_rate_tb ]; then \
	      result=$$(sed -n 's/^rate [a-z_]* \([0-9.]*\) limit \([0-9.]*\) .*/\1 \2/p' $$log | tail -n 1); \
	      [ -z "$$result" ] || { figure=$${result% *}; limit=$${result#* }; }; \
	    fi; \
	    if [ "$$code" = 124 ]; then reason="no verdict after $(LANES_SECONDS) s"; \
	    elif grep -q 'BENCH FAIL' $$log; then reason=$$(grep -B 1 -m 1 'BENCH FAIL' $$log | head -n 1 | sed 's/^[0-9.]* ns [^:]*: //' | cut -c 1-160); \
	    elif [ "$$last" != "BENCH PASS" ]; then reason="last line: $$(echo "$$last" | cut -c 1-160)"; \
	    elif [ "$$code" != 0 ]; then reason="exit code $$code"; \
	    elif [ $${name#rate_refine} != $$name ] && [ "$$limit" != $$(( 64 / lanes > 8 ? 64 / lanes : 8 )).000 ]; then \
	      reason="limit $$limit is not max(8, 64 / $$lanes)"; \
	    fi; \
	  fi; \
	  count=$$((count + 1)); \
	  if [ -z "$$reason" ]; then passed=$$((passed + 1)); verdict=PASS; else status=1; verdict="FAIL ($$reason)"; fi; \
	  printf 'lanes %-2s  %-15s  %-24s  %-7s  %-7s  %s\n' $$lanes $$bench $$name $$figure $$limit "$$verdict"; \
	done < $(LANES_BUILD)/runs; \
	echo "lanes: $$passed of $$count runs pass in $$(( $$(date +%s) - start )) s, logs in $(LANES_BUILD)"; \
	exit $$status

lanes_count = $(word 1,$(subst -, ,$*))
lanes_bench = $(word 2,$(subst -, ,$*))
lanes_folder = $(LANES_BUILD)/lanes$(lanes_count)/$(lanes_bench)

# The bench's own make runs with an empty MAKEFLAGS, so that it keeps to its one job.
lanes-build-%:
	@mkdir -p $(lanes_folder)/runs && rm -f $(lanes_folder)/obj/$(lanes_bench)
	@MAKEFLAGS= timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 1 -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module $(lanes_bench) \
	  --Mdir $(lanes_folder)/obj -o $(lanes_bench) \
	  $(patsubst rtl/jpegdec.sv,$(LANES_BUILD)/lanes$(lanes_count)/jpegdec.sv,$(LANES_RTL)) $(LANES_MODELS) \
	  $(shell $(LANES_BENCH) $(lanes_bench) files) > $(lanes_folder)/build.log 2>&1 \
	  || { echo "lanes $(lanes_count): $(lanes_bench) does not build, see $(lanes_folder)/build.log"; exit 1; }

# CI has the machine to itself, so placement gets eight threads there. The reset simulation reads
# the RTL only, so it runs ahead of placement. make lanes runs beside the rest on cores 8 to 14,
# since sign-off's bench builds the design at 4 lanes only, and the logic built with more than 4
# lanes is tested by make lanes alone. Its table is printed at the end. The flow and every check run
# even when the bench or one check fails, so that one landing reports them all, and the target fails
# if any of them did.
CI_LANES_CPUS ?= 8-14
ci:
	@mkdir -p $(BUILD)
	status=0; \
	taskset -c $(CI_LANES_CPUS) $(MAKE) --no-print-directory lanes LANES_CORES=6 > $(BUILD)/ci_lanes.log 2>&1 & lanes=$$!; \
	signoff run signoff/jpegdec.toml --only lock,design,bench,coverage,mutants -j 6 || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	if $(MAKE) place THREADS=8 CPUS=0-7; then \
	  $(MAKE) early || status=1; \
	  $(MAKE) eco-early || status=1; \
	  $(MAKE) check-floorplan || status=1; \
	else \
	  status=1; \
	fi; \
	wait $$lanes || status=1; \
	echo "== make lanes"; \
	cat $(BUILD)/ci_lanes.log; \
	exit $$status

# MODELS AND CASES
model:
	model/murphi/run_models.sh

cases:
	python3 model/gen_cases.py
	python3 model/gen_rate_cases.py
	python3 model/gen_port_cases.py

# LATER STAGES AND OWN CHECKS
include flow/backend.mk flow/checks.mk
include flow/views.mk
include flow/activity.mk
include eco/eco.mk

clean:
	rm -rf $(BUILD)
