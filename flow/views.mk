VIEWS = $(BUILD)/views
VIEW_INPUTS = $(SDC_FILE) $(BUILD)/6_final.odb $(BUILD)/6_final.spef

.PHONY: views view-files abstract models view-constraints pin-order views-check-fails model-match \
  check-pin-order check-pin-order-fails release-files release

abstract: finish
	@$(STAGE) 7_1_abstract $(VIEWS)/$(DESIGN_NAME).lef "$(FLOW_SCRIPTS)/abstract.tcl $(BUILD)/6_final.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/abstract.tcl

# one session a corner, which writes the corner's late model and then its early model
define timing_model
	@VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" SETTINGS="VIEW_LIB_FILES" $(STAGE) 7_2_model_$(1) $(VIEWS)/$(DESIGN_NAME)_$(1).lib \
	  "$(FLOW_SCRIPTS)/timing_model.tcl $(VIEW_INPUTS)" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/timing_model.tcl
endef

models: finish
	$(call timing_model,ss,$(SLOW_LIB_FILES))
	$(call timing_model,tt,$(TYPICAL_LIB_FILES))
	$(call timing_model,ff,$(FAST_LIB_FILES))

define view_constraints
	@SIGNOFF_MODE=$(1) $(STAGE) 7_3_sdc_$(1) $(VIEWS)/$(DESIGN_NAME)_$(1).sdc \
	  "$(FLOW_SCRIPTS)/view_sdc.tcl $(VIEW_INPUTS)" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/view_sdc.tcl
endef

view-constraints: finish
	$(call view_constraints,func)
	$(call view_constraints,shift)

pin-order: finish
	@SETTINGS="PIN_LAYER_HORIZONTAL" $(STAGE) 7_4_pin_order $(VIEWS)/$(DESIGN_NAME)_pin_order.txt \
	  "$(FLOW_SCRIPTS)/pin_order.tcl $(BUILD)/6_final.odb" \
	  $(OPENROAD) $(FLOW_SCRIPTS)/pin_order.tcl

view-files: abstract models view-constraints pin-order
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN_NAME).v
	cp $(BUILD)/6_final.spef $(VIEWS)/$(DESIGN_NAME).spef

views: view-files
	$(OPENROAD) scripts/check_views.tcl

# each model against the flat block at its corner, every corner even when one fails
MODEL_CORNERS ?= ss tt ff
corner_lib_files_ss = $(SLOW_LIB_FILES)
corner_lib_files_tt = $(TYPICAL_LIB_FILES)
corner_lib_files_ff = $(FAST_LIB_FILES)
model-match: models
	@status=0; \
	$(foreach corner,$(MODEL_CORNERS),VIEW_CORNER=$(corner) VIEW_LIB_FILES="$(corner_lib_files_$(corner))" \
	  $(OPENROAD) scripts/model_match.tcl || status=1;) \
	exit $$status

# a fast model with the slow clock-to-output and an abstract one row short must fail both checks, a slow model
# written without the derates must fail the model match, and so must a slow early model that is the late one
views-check-fails: view-files
	@if VIEWS_EDIT=tests/cases/stale_views.tcl $(OPENROAD) scripts/check_views.tcl > $(BUILD)/logs/check_views_stale.log 2>&1; then \
	  echo "check_views passed stale views"; exit 1; \
	fi
	@grep "FAIL abstract: size" $(BUILD)/logs/check_views_stale.log
	@grep "FAIL models: ff clock-to-output below tt" $(BUILD)/logs/check_views_stale.log
	@if VIEWS_EDIT=tests/cases/stale_views.tcl VIEW_CORNER=ff VIEW_LIB_FILES="$(FAST_LIB_FILES)" \
	    $(OPENROAD) scripts/model_match.tcl > $(BUILD)/logs/model_match_stale.log 2>&1; then \
	  echo "model_match passed a stale fast model"; exit 1; \
	fi
	@grep -m 3 "FAIL model ff: .* output" $(BUILD)/logs/model_match_stale.log
	@if VIEWS_EDIT=tests/cases/nominal_model.tcl VIEW_CORNER=ss VIEW_LIB_FILES="$(SLOW_LIB_FILES)" \
	    $(OPENROAD) scripts/model_match.tcl > $(BUILD)/logs/model_match_nominal.log 2>&1; then \
	  echo "model_match passed a slow model without derates"; exit 1; \
	fi
	@grep -m 3 "FAIL model ss: [^ ]* \(setup\|hold\) " $(BUILD)/logs/model_match_nominal.log
	@if VIEWS_EDIT=tests/cases/late_as_early_model.tcl VIEW_CORNER=ss VIEW_LIB_FILES="$(SLOW_LIB_FILES)" \
	    $(OPENROAD) scripts/model_match.tcl > $(BUILD)/logs/model_match_late_as_early.log 2>&1; then \
	  echo "model_match passed a slow early model that is the late one"; exit 1; \
	fi
	@grep -m 3 "FAIL model ss: [^ ]* early " $(BUILD)/logs/model_match_late_as_early.log
	@echo "check_views and model_match failed on the stale views, and model_match on the model without derates and" \
	  "on the late model as the early one, as they must"

# the pin-order file, the abstract and the database pin by pin
check-pin-order: abstract pin-order
	$(OPENROAD) scripts/check_pin_order.tcl

# an east pin moved two tracks in the database must fail against the abstract, the file and its partner
check-pin-order-fails: abstract pin-order
	@mkdir -p $(BUILD)/logs
	@if PIN_ORDER_EDIT=tests/cases/moved_east_pin.tcl $(OPENROAD) scripts/check_pin_order.tcl \
	    > $(BUILD)/logs/check_pin_order_moved.log 2>&1; then \
	  echo "check_pin_order passed a database with a moved pin"; exit 1; \
	fi
	@grep "FAIL pin order: out_tdata\[90\] is east .* in the abstract" $(BUILD)/logs/check_pin_order_moved.log
	@grep "FAIL pin order: out_tdata\[90\] is east .* in the file" $(BUILD)/logs/check_pin_order_moved.log
	@grep "FAIL pin order: out_tdata\[90\] (east) lies 2.00 tracks from seg_tdata\[90\]" $(BUILD)/logs/check_pin_order_moved.log
	@echo "check_pin_order failed on the moved pin, as it must"

# hand-off views for the release
# each text file opens with a line naming its generator, the commit that built the database and the run
RELEASE_COMMIT ?= $(shell git rev-parse HEAD)
RELEASE_RUN ?= unnamed
RELEASE = $(BUILD)/release
# the folder of the committed views, one for each release
RELEASE_DIR ?= views-1.2.1
NETLIST_WRITER ?= flow/scripts/finish.tcl

define release_text
	@{ printf '$(3) written by $(2) from the database of commit %s, run %s$(4)\n' "$(RELEASE_COMMIT)" "$(RELEASE_RUN)"; \
	  cat $(1); } > $(RELEASE)/$(notdir $(1)).partial && mv $(RELEASE)/$(notdir $(1)).partial $(RELEASE)/$(notdir $(1))
endef

release-files: view-files gds
	@rm -rf $(RELEASE)
	@mkdir -p $(RELEASE)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME).lef,flow/scripts/abstract.tcl,#,)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME)_ss.lib,flow/scripts/timing_model.tcl,/*, */)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME)_tt.lib,flow/scripts/timing_model.tcl,/*, */)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME)_ff.lib,flow/scripts/timing_model.tcl,/*, */)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME)_ss_early.lib,flow/scripts/timing_model.tcl,/*, */)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME)_tt_early.lib,flow/scripts/timing_model.tcl,/*, */)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME)_ff_early.lib,flow/scripts/timing_model.tcl,/*, */)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME).v,$(NETLIST_WRITER),//,)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME)_func.sdc,flow/scripts/view_sdc.tcl,#,)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME)_shift.sdc,flow/scripts/view_sdc.tcl,#,)
	$(call release_text,$(VIEWS)/$(DESIGN_NAME)_pin_order.txt,flow/scripts/pin_order.tcl,#,)
	gzip -n -c $(BUILD)/6_final.gds > $(RELEASE)/$(DESIGN_NAME).gds.gz
	@echo "release views of commit $(RELEASE_COMMIT), run $(RELEASE_RUN), in $(RELEASE)"

release: release-files
	@test "$(RELEASE_RUN)" != unnamed || { echo "make release: give RELEASE_RUN, the run that built the database"; exit 1; }
	rm -rf $(RELEASE_DIR)
	cp -r $(RELEASE) $(RELEASE_DIR)

# the commit and run that the committed views name
# make signoff writes its release files with them, so that sign-off compares what the writers gave and not the header
COMMITTED_RELEASE = $(shell sed -n '1s/^\# written by .* of commit \([^,]*\), run \(.*\)$$/RELEASE_COMMIT=\1 RELEASE_RUN=\2/p' \
  $(RELEASE_DIR)/$(DESIGN_NAME).lef 2>/dev/null)
