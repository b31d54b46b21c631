# HAND-OFF VIEWS
# Both revisions get a views folder beside their database. Every corner and mode runs in a session of its
# own, one after the other, since each loads the whole design.
ECO_BUILD ?= build/jpegdec_eco
ECO_DATABASE ?= 6_final
VIEWS_CPUS ?= 8-14
VIEWS_THREADS ?= 8
VIEWS_OPENROAD = taskset -c $(VIEWS_CPUS) openroad -exit -no_init -threads $(VIEWS_THREADS)

VIEWS_LIBRARIES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
VIEWS_SLOW_LIBERTY = $(VIEWS_LIBRARIES)/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_TYP_LIBERTY = $(VIEWS_LIBRARIES)/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_FAST_LIBERTY = $(VIEWS_LIBRARIES)/sg13g2_stdcell_fast_1p32V_m40C.lib

# The ECO's fast-corner Liberty setting, with the ECO's default, so that one setting serves both.
FAST_LIB ?= $(VIEWS_FAST_LIBERTY)

.PHONY: views views-base views-eco

# One corner: folder, database name, corner, cell Liberty.
define corner_views
	$(STAGE) $(1)/stamps/views_$(3) "flow/views.tcl $(4) $(1)/$(2).odb $(1)/$(2)_func.sdc" $(1)/views/jpegdec_$(3).lib \
	  env DATABASE=$(1)/$(2).odb SDC=$(1)/$(2)_func.sdc VIEWS=$(1)/views CORNER=$(3) CELL_LIBERTY=$(4) \
	  $(VIEWS_OPENROAD) -log $(1)/logs/views_$(3).log flow/views.tcl
endef

# One mode: folder, database name, mode, fast-corner cell Liberty.
define mode_sdc
	$(STAGE) $(1)/stamps/views_$(3) "flow/views_sdc.tcl $(4) $(1)/$(2).odb $(1)/$(2)_$(3).sdc $(1)/views/jpegdec_slow.spef $(1)/views/jpegdec_fast.spef" \
	  $(1)/views/jpegdec_$(3).sdc \
	  env DATABASE=$(1)/$(2).odb SDC=$(1)/$(2)_$(3).sdc VIEWS=$(1)/views MODE=$(3) SLOW_LIBERTY=$(VIEWS_SLOW_LIBERTY) FAST_LIBERTY=$(4) \
	  $(VIEWS_OPENROAD) -log $(1)/logs/views_$(3).log flow/views_sdc.tcl
endef

# One revision: folder, database name, fast-corner cell Liberty.
define revision_views
	@mkdir -p $(1)/views $(1)/logs
	$(call corner_views,$(1),$(2),slow,$(VIEWS_SLOW_LIBERTY))
	$(call corner_views,$(1),$(2),typ,$(VIEWS_TYP_LIBERTY))
	$(call corner_views,$(1),$(2),fast,$(3))
	$(call mode_sdc,$(1),$(2),func,$(3))
	$(call mode_sdc,$(1),$(2),shift,$(3))
	cp $(1)/$(2).v $(1)/views/jpegdec.v
	cp $(1)/$(2).gds $(1)/views/jpegdec.gds
	python3 scripts/check_views.py $(1)/views
endef

views: views-base views-eco
	ls -l $(BUILD)/views $(ECO_BUILD)/views

views-base:
	$(call revision_views,$(BUILD),6_final,$(VIEWS_FAST_LIBERTY))

# Runs after the base revision's views, so that the two never load the design at once.
views-eco: views-base
	$(call revision_views,$(ECO_BUILD),$(ECO_DATABASE),$(FAST_LIB))
