BUILD ?= build/jpegdec
THREADS ?= 4
CPUS ?= 0-3

OPENROAD = taskset -c $(CPUS) openroad -exit -no_init -threads $(THREADS)
STAGE = scripts/run_stage.sh
export BUILD

RTL ?= $(sort $(wildcard rtl/*.sv))
SDC = flow/jpegdec_func.sdc flow/jpegdec_shift.sdc
COMMON = flow/setup.tcl $(SDC)

.PHONY: all synth floorplan place report image ci model cases check-floorplan early clean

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

# CI has the machine to itself, so placement gets eight threads there. The flow and both checks run
# even when the bench or one check fails, so that one landing reports them all, and the target fails
# if any of them did.
ci:
	status=0; \
	signoff run signoff/jpegdec.toml --only lock,design,bench,coverage,mutants -j 6 || status=1; \
	if $(MAKE) place THREADS=8 CPUS=0-7; then \
	  $(MAKE) early || status=1; \
	  $(MAKE) eco-early || status=1; \
	  $(MAKE) check-floorplan || status=1; \
	else \
	  status=1; \
	fi; \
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
