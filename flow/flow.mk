# ============================================================================
# flow.mk : flow stages of the bank and the top
# ============================================================================

# Every stage runs through stage.sh, which redoes it when the content of an
# input or the command changed, never for a newer date alone.

FLOW_HOME   ?= /opt/orfs/flow
# Thread counts are pinned, since a stage repeats exactly only at the same
# count. The top's detailed route is the longest stage and takes twelve.
THREADS     ?= 8
TOP_THREADS ?= 12
VARIANT     ?= base

STAGE    := flow/scripts/stage.sh
OPENROAD := openroad -no_init -exit
TCL      := flow/tcl
BANK     := build/rbm_bank/$(VARIANT)
TOP      := build/rbm_top/$(VARIANT)
BANK_LIB := $(BANK)/views/rbm_bank_slow.lib

export THREADS TOP_THREADS FLOW_HOME

.PHONY: bank-synth bank-floorplan bank-macros bank-pdn bank-scan bank-global-place \
        bank-place bank-views top-synth top-floorplan top-macros top-pdn top-scan \
        top-global-place top-place trial-revised ci-flow

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# $(call openroad_stage,LEVEL,STAGE,SCRIPT,INPUTS)
define openroad_stage
	RBM_LEVEL=$(1) RBM_VARIANT=$(VARIANT) RBM_BUILD=build/$(1)/$(VARIANT) \
	THREADS=$(if $(filter rbm_top,$(1)),$(TOP_THREADS),$(THREADS)) \
	$(STAGE) build/$(1)/$(VARIANT)/stamps/$(2) build/$(1)/$(VARIANT)/logs/$(2).log \
	  $(TCL)/common.tcl $(TCL)/$(3).tcl flow/sdc/$(1).sdc $(4) -- $(OPENROAD) $(TCL)/$(3).tcl
endef

# $(call shift_check,LEVEL,STAGE): the shift-mode SDC read on a stage's database
define shift_check
	RBM_LEVEL=$(1) RBM_VARIANT=$(VARIANT) RBM_BUILD=build/$(1)/$(VARIANT) RBM_STAGE=$(2) RBM_CHECK_MODE=shift \
	$(STAGE) build/$(1)/$(VARIANT)/stamps/$(2)_shift_sdc build/$(1)/$(VARIANT)/logs/$(2)_shift_sdc.log \
	  $(TCL)/common.tcl $(TCL)/sdc_check.tcl flow/sdc/$(1).sdc build/$(1)/$(VARIANT)/$(2).odb -- \
	  $(OPENROAD) $(TCL)/sdc_check.tcl
endef

# $(call final_outputs,LEVEL,BANK_BUILD): GDS and picture of the final database
define final_outputs
	$(STAGE) build/$(1)/$(VARIANT)/stamps/6_final_gds build/$(1)/$(VARIANT)/logs/6_final_gds.log \
	  build/$(1)/$(VARIANT)/6_final.def flow/scripts/gds.sh flow/scripts/gds_check.py \
	  $(if $(2),$(2)/6_final.gds $(2)/views/rbm_bank.lef) -- \
	  flow/scripts/gds.sh $(1) build/$(1)/$(VARIANT) $(2)
	$(call image,$(1),6_final)
endef

# $(call congestion,LEVEL): global-route heat map of the routed stage
define congestion
	RBM_LEVEL=$(1) RBM_VARIANT=$(VARIANT) RBM_BUILD=build/$(1)/$(VARIANT) QT_QPA_PLATFORM=offscreen \
	$(STAGE) build/$(1)/$(VARIANT)/stamps/5_1_grt_congestion build/$(1)/$(VARIANT)/logs/5_1_grt_congestion.log \
	  $(TCL)/common.tcl $(TCL)/congestion.tcl build/$(1)/$(VARIANT)/5_1_grt.odb -- $(OPENROAD) $(TCL)/congestion.tcl
endef

# $(call image,LEVEL,STAGE)
define image
	RBM_LEVEL=$(1) RBM_VARIANT=$(VARIANT) RBM_BUILD=build/$(1)/$(VARIANT) RBM_STAGE=$(2) \
	QT_QPA_PLATFORM=offscreen \
	$(STAGE) build/$(1)/$(VARIANT)/stamps/$(2)_image build/$(1)/$(VARIANT)/logs/$(2)_image.log \
	  $(TCL)/common.tcl $(TCL)/image.tcl build/$(1)/$(VARIANT)/$(2).odb -- $(OPENROAD) $(TCL)/image.tcl
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Both outlines use the base netlist: the revised one changes placement only.
# The file lists come from the design JSON unless given on the command line.
BANK_RTL ?= $(shell python3 flow/scripts/design_files.py rbm_bank)
TOP_RTL  ?= $(shell python3 flow/scripts/design_files.py rbm_top rbm_bank)
SYNTH_TOOLS := flow/scripts/synth.sh flow/scripts/synth_report.py flow/scripts/design_files.py

ifeq ($(VARIANT),base)
bank-synth:
	$(if $(BANK_RTL),,$(error no RTL file list for rbm_bank))
	$(STAGE) $(BANK)/stamps/1_synth $(BANK)/logs/1_synth.log \
	  $(BANK_RTL) flow/rbm_bank/config.mk flow/sdc/rbm_bank.sdc $(SYNTH_TOOLS) -- \
	  flow/scripts/synth.sh rbm_bank $(BANK) RTL_FILES="$(BANK_RTL)"
else
bank-synth:
	$(MAKE) VARIANT=base bank-synth
	$(STAGE) $(BANK)/stamps/1_synth $(BANK)/logs/1_synth.log build/rbm_bank/base/1_synth.v -- \
	  flow/scripts/copy_synth.sh build/rbm_bank/base $(BANK)
endif

# The bank enters as a black box: a port-only module from its abstract, and
# its base views for the netlist database
ifeq ($(VARIANT),base)
top-synth: bank-views
	$(if $(TOP_RTL),,$(error no RTL file list for rbm_top))
	mkdir -p $(TOP)
	python3 flow/scripts/port_stub.py $(BANK)/views/rbm_bank.lef rbm_bank > $(TOP)/rbm_bank_ports.sv.$$PPID
	cmp -s $(TOP)/rbm_bank_ports.sv.$$PPID $(TOP)/rbm_bank_ports.sv || mv $(TOP)/rbm_bank_ports.sv.$$PPID $(TOP)/rbm_bank_ports.sv
	rm -f $(TOP)/rbm_bank_ports.sv.$$PPID
	$(STAGE) $(TOP)/stamps/1_synth $(TOP)/logs/1_synth.log \
	  $(TOP_RTL) $(TOP)/rbm_bank_ports.sv flow/rbm_top/config.mk flow/sdc/rbm_top.sdc $(SYNTH_TOOLS) \
	  flow/scripts/port_stub.py -- \
	  flow/scripts/synth.sh rbm_top $(TOP) BANK_VIEWS=$(abspath $(BANK)/views) \
	    RTL_FILES="$(TOP_RTL) $(abspath $(TOP)/rbm_bank_ports.sv)"
else
top-synth:
	$(MAKE) VARIANT=base top-synth
	$(STAGE) $(TOP)/stamps/1_synth $(TOP)/logs/1_synth.log build/rbm_top/base/1_synth.v -- \
	  flow/scripts/copy_synth.sh build/rbm_top/base $(TOP)
endif

# ----------------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------------
bank-floorplan: bank-synth
	$(call openroad_stage,rbm_bank,2_1_floorplan,floorplan,$(BANK)/1_synth.v)

bank-macros: bank-floorplan
	$(call openroad_stage,rbm_bank,2_2_macros,macros,$(BANK)/2_1_floorplan.odb)

bank-pdn: bank-macros
	$(call openroad_stage,rbm_bank,2_3_pdn,pdn,$(BANK)/2_2_macros.odb)

bank-scan: bank-pdn
	$(call openroad_stage,rbm_bank,2_4_scan,scan_swap,$(BANK)/2_3_pdn.odb)

bank-global-place: bank-scan
	$(call openroad_stage,rbm_bank,3_1_global_place,place_global,$(BANK)/2_4_scan.odb \
	  $(TCL)/scan_stitch.tcl $(TCL)/checks.tcl)
	$(call shift_check,rbm_bank,3_1_global_place)

bank-place: bank-global-place
	$(call openroad_stage,rbm_bank,3_place,place,$(BANK)/3_1_global_place.odb $(TCL)/checks.tcl)
	$(call image,rbm_bank,3_place)

CTS_TCL := $(TCL)/scan_stitch.tcl $(TCL)/scan_reorder.tcl $(TCL)/hold_classes.tcl

bank-cts: bank-place
	$(call openroad_stage,rbm_bank,4_cts,cts,$(BANK)/3_place.odb $(TCL)/checks.tcl $(CTS_TCL))

bank-grt: bank-cts
	$(call openroad_stage,rbm_bank,5_1_grt,global_route,$(BANK)/4_cts.odb $(TCL)/checks.tcl)
	$(call congestion,rbm_bank)

bank-route: bank-grt
	$(call openroad_stage,rbm_bank,5_route,detail_route,$(BANK)/5_1_grt.odb $(TCL)/checks.tcl)

bank-eco: bank-route
	$(call openroad_stage,rbm_bank,5_2_eco,eco,$(BANK)/5_route.odb $(TCL)/checks.tcl)

bank-final: bank-eco
	$(call openroad_stage,rbm_bank,6_final,final,$(BANK)/5_2_eco.odb $(TCL)/checks.tcl)
	$(call final_outputs,rbm_bank)

# One session a view, from the final bank. CI stops the bank at placement
# and takes its views from there (BANK_VIEW_STAGE=3_place); a trial top run
# may start from the bank's tree (BANK_VIEW_STAGE=4_cts).
BANK_VIEW_STAGE ?= 6_final
BANK_VIEW_INPUTS = $(BANK)/$(BANK_VIEW_STAGE).odb \
                   $(if $(filter 6_final,$(BANK_VIEW_STAGE)),$(BANK)/6_final_slow.spef $(BANK)/6_final_fast.spef)

bank-views: $(if $(filter 3_place,$(BANK_VIEW_STAGE)),bank-place,$(if $(filter 4_cts,$(BANK_VIEW_STAGE)),bank-cts,bank-final))
	$(call bank_view,lef)
	$(call bank_view,slow)
	$(call bank_view,typical)
	$(call bank_view,fast)

# $(call bank_view,VIEW)
define bank_view
	RBM_LEVEL=rbm_bank RBM_VARIANT=$(VARIANT) RBM_BUILD=$(BANK) RBM_VIEW=$(1) RBM_STAGE=$(BANK_VIEW_STAGE) \
	$(STAGE) $(BANK)/stamps/views_$(1) $(BANK)/logs/views_$(1).log \
	  $(TCL)/common.tcl $(TCL)/views.tcl $(TCL)/abstract.tcl flow/sdc/rbm_bank.sdc $(BANK_VIEW_INPUTS) -- \
	  $(OPENROAD) $(TCL)/views.tcl
endef

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top-floorplan: top-synth bank-views
	$(call openroad_stage,rbm_top,2_1_floorplan,floorplan,$(TOP)/1_synth.v $(BANK)/views/rbm_bank.lef $(BANK_LIB))

top-macros: top-floorplan
	$(call openroad_stage,rbm_top,2_2_macros,macros,$(TOP)/2_1_floorplan.odb $(BANK_LIB))

top-pdn: top-macros
	$(call openroad_stage,rbm_top,2_3_pdn,pdn,$(TOP)/2_2_macros.odb $(BANK_LIB))

top-scan: top-pdn
	$(call openroad_stage,rbm_top,2_4_scan,scan_swap,$(TOP)/2_3_pdn.odb $(BANK_LIB))

top-global-place: top-scan
	$(call openroad_stage,rbm_top,3_1_global_place,place_global,$(TOP)/2_4_scan.odb $(BANK_LIB) \
	  $(TCL)/scan_stitch.tcl $(TCL)/checks.tcl)
	$(call shift_check,rbm_top,3_1_global_place)

top-place: top-global-place
	$(call openroad_stage,rbm_top,3_place,place,$(TOP)/3_1_global_place.odb $(BANK_LIB) $(TCL)/checks.tcl)
	$(call image,rbm_top,3_place)

top-cts: top-place
	$(call openroad_stage,rbm_top,4_cts,cts,$(TOP)/3_place.odb $(BANK_LIB) $(TCL)/checks.tcl $(CTS_TCL))

top-grt: top-cts
	$(call openroad_stage,rbm_top,5_1_grt,global_route,$(TOP)/4_cts.odb $(BANK_LIB) $(TCL)/checks.tcl)
	$(call congestion,rbm_top)

top-route: top-grt
	$(call openroad_stage,rbm_top,5_route,detail_route,$(TOP)/5_1_grt.odb $(BANK_LIB) $(TCL)/checks.tcl)

top-eco: top-route
	$(call openroad_stage,rbm_top,5_2_eco,eco,$(TOP)/5_route.odb $(BANK_LIB) $(TCL)/checks.tcl)

top-final: top-eco
	$(call openroad_stage,rbm_top,6_final,final,$(TOP)/5_2_eco.odb $(BANK_LIB) $(TCL)/checks.tcl)
	$(call final_outputs,rbm_top,$(BANK))

# Abstract and timing models of the final top, for the chip
top-views: top-final
	$(call top_view,lef)
	$(call top_view,slow)
	$(call top_view,typical)
	$(call top_view,fast)

# $(call top_view,VIEW)
define top_view
	RBM_LEVEL=rbm_top RBM_VARIANT=$(VARIANT) RBM_BUILD=$(TOP) RBM_VIEW=$(1) RBM_STAGE=6_final \
	$(STAGE) $(TOP)/stamps/views_$(1) $(TOP)/logs/views_$(1).log \
	  $(TCL)/common.tcl $(TCL)/views.tcl $(TCL)/abstract.tcl flow/sdc/rbm_top.sdc $(TOP)/6_final.odb \
	  $(if $(filter slow typical fast,$(1)),$(BANK)/views/rbm_bank_$(1).lib $(TOP)/6_final_$(1).spef) -- \
	  $(OPENROAD) $(TCL)/views.tcl
endef

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# GDS with fillers, abstract, timing models, netlist, SPEF, SDC and pin order
# of each level, under the level's name in build/handoff/VARIANT, with the
# text views in build/handoff/VARIANT/text and a manifest that stands for the
# layouts, netlists and SPEF, which are not committed. Sign-off holds the
# committed text views in handoff/VARIANT equal to the ones just built
# ([[rebuilt]]). Only HANDOFF_UPDATE=1 (make handoff) copies the built views
# and manifest over the committed ones; make signoff leaves them, so that a
# build that does not repeat the committed views fails its sign-off run.
HANDOFF        := build/handoff/$(VARIANT)
HANDOFF_COMMIT := handoff/$(VARIANT)
HANDOFF_UPDATE ?=

# $(call handoff_pins,LEVEL): pin order of the final layout
define handoff_pins
	RBM_LEVEL=$(1) RBM_VARIANT=$(VARIANT) RBM_BUILD=build/$(1)/$(VARIANT) THREADS=2 \
	$(STAGE) build/$(1)/$(VARIANT)/stamps/6_final_pins build/$(1)/$(VARIANT)/logs/6_final_pins.log \
	  $(TCL)/common.tcl flow/scripts/pin_table.tcl build/$(1)/$(VARIANT)/6_final.odb -- \
	  openroad -exit -no_init -threads 2 flow/scripts/pin_table.tcl
endef

# $(call handoff_text,COMMENT,SOURCE,TARGET): a text view under a line that
# names its generator, in the view's own comment syntax
handoff_text = { printf '$(1)\n' 'Generated by flow/tcl/views.tcl through make handoff; do not edit.'; cat $(2); } > $(3)

define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/text $(HANDOFF_COMMIT)
	cp build/$(1)/$(VARIANT)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp build/$(1)/$(VARIANT)/6_final.v $(HANDOFF)/$(1)/$(1).v
	$(call handoff_text,# %s,build/$(1)/$(VARIANT)/views/$(1).lef,$(HANDOFF)/$(1)/$(1).lef)
	for corner in slow typical fast; do \
	  cp build/$(1)/$(VARIANT)/6_final_$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef && \
	  $(call handoff_text,/* %s */,build/$(1)/$(VARIANT)/views/$(1)_$$corner.lib,$(HANDOFF)/$(1)/$(1)_$$corner.lib) \
	  || exit 1; \
	done
	for mode in func shift; do \
	  $(call handoff_text,# %s,build/$(1)/$(VARIANT)/views/$(1)_$$mode.sdc,$(HANDOFF)/$(1)/$(1)_$$mode.sdc) \
	  || exit 1; \
	done
	cp build/$(1)/$(VARIANT)/reports/6_final.pins.tsv $(HANDOFF)/$(1)/$(1)_pins.tsv
	python3 flow/scripts/handoff_manifest.py $(HANDOFF) $(VARIANT) $(1) > $(HANDOFF)/$(1).manifest
	rm -f $(HANDOFF)/text/$(1)[._]*
	cp $(HANDOFF)/$(1)/*.lef $(HANDOFF)/$(1)/*.lib $(HANDOFF)/$(1)/*.sdc $(HANDOFF)/$(1)/*_pins.tsv $(HANDOFF)/text/
	$(if $(filter 1,$(HANDOFF_UPDATE)),rm -f $(HANDOFF_COMMIT)/$(1)[._]*; \
	  cp $(HANDOFF)/text/$(1)[._]* $(HANDOFF)/$(1).manifest $(HANDOFF_COMMIT)/)
	ls -l $(HANDOFF)/$(1) $(HANDOFF)/text
endef

.PHONY: bank-cts bank-grt bank-route bank-eco bank-final top-cts top-grt top-route top-eco top-final top-views \
        handoff-bank handoff-top handoff-views exit-revised exit-revised-cases

# Sign-off holds the committed text views to build/handoff/VARIANT/text
# ([[rebuilt]]), so each level's views are built before its sign-off run.
handoff-bank: bank-views
	$(call bank_view,func)
	$(call bank_view,shift)
	$(call handoff_pins,rbm_bank)
	$(call handoff_level,rbm_bank)

handoff-top: top-views
	$(call top_view,func)
	$(call top_view,shift)
	$(call handoff_pins,rbm_top)
	$(call handoff_level,rbm_top)

handoff-views: handoff-bank handoff-top

# ----------------------------------------------------------------------------
# Revised outline exit check
# ----------------------------------------------------------------------------
# West, east and north pins of the routed revised top against the base top
# in chip coordinates, and its keep-out clear of cells and M1 to M4 shapes
exit-revised:
	mkdir -p build/exit_revised
	python3 flow/scripts/exit_revised.py build/rbm_top/base/6_final.odb build/rbm_top/revised/6_final.odb \
	  --work build/exit_revised > build/exit_revised/exit_revised.rpt; \
	  status=$$?; cat build/exit_revised/exit_revised.rpt; exit $$status

# The small layouts of tests/cases/exit_revised: the good pair must pass and
# each bad revised layout must fail with the line its file names
EXIT_CASES := tests/cases/exit_revised
exit-revised-cases:
	@mkdir -p build/exit_revised/cases; status=0; \
	for name in revised pin_moved cell_in_keepout wire_in_keepout; do \
	  log=build/exit_revised/cases/$$name.log; \
	  python3 flow/scripts/exit_revised.py $(EXIT_CASES)/base.def $(EXIT_CASES)/$$name.def \
	    --bank-views $(EXIT_CASES)/views $(EXIT_CASES)/views --work build/exit_revised/cases/$$name > $$log 2>&1; \
	  code=$$?; expects=$$(sed -n 's/^# expects: //p' $(EXIT_CASES)/$$name.def); \
	  if [ -z "$$expects" ]; then \
	    if [ $$code -eq 0 ]; then echo "CASE $$name PASS: the good pair passes"; \
	    else echo "CASE $$name FAIL: the good pair fails (see $$log)"; status=1; fi; \
	  elif [ $$code -ne 0 ] && grep -qF -- "$$expects" $$log; then \
	    echo "CASE $$name PASS: fails with '$$expects'"; \
	  else echo "CASE $$name FAIL: exit $$code, '$$expects' not reported (see $$log)"; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Revised outline trial
# ----------------------------------------------------------------------------
# Floorplan, SRAMs, grid and pins of both levels in the revised outline, the
# top on the placed revised bank. pin_compare.py then holds the west, east
# and north pins and the keep-out to their base chip coordinates.
.PHONY: trial-image
trial-revised:
	$(MAKE) VARIANT=base BANK_VIEW_STAGE=3_place top-floorplan
	$(MAKE) VARIANT=revised BANK_VIEW_STAGE=3_place top-pdn trial-image
	python3 flow/scripts/pin_compare.py build/rbm_top/base/reports build/rbm_top/revised/reports \
	  > build/rbm_top/revised/reports/pin_compare.rpt; \
	  status=$$?; cat build/rbm_top/revised/reports/pin_compare.rpt; exit $$status

trial-image:
	$(call image,rbm_top,2_3_pdn)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Bank synthesis through global placement; that stage fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply.
ci-flow:
	$(MAKE) VARIANT=base bank-global-place
	$(MAKE) VARIANT=base flow-faults

# Each stage check fails once on an injected fault
.PHONY: flow-faults
flow-faults: bank-global-place
	RBM_LEVEL=rbm_bank RBM_VARIANT=$(VARIANT) RBM_BUILD=$(BANK) RBM_STAGE=3_1_global_place \
	$(STAGE) $(BANK)/stamps/check_faults $(BANK)/logs/check_faults.log \
	  $(TCL)/common.tcl $(TCL)/checks.tcl $(TCL)/check_faults.tcl flow/sdc/rbm_bank.sdc \
	  $(BANK)/3_1_global_place.odb -- $(OPENROAD) $(TCL)/check_faults.tcl
