# FLOW TARGETS
# flow/run.tcl reruns a stage only when the contents of its inputs changed, and every stage after it.
FLOW_RESULTS := build/flow/results/ihp-sg13g2/palmchat_bf/base
# The post-route ECO's results are the final ones.
FINAL_RESULTS := build/flow/results/ihp-sg13g2/palmchat_bf/eco

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-base-final flow-final flow-ci
.PHONY: flow-placed-odb flow-check-floorplan flow-report-placed flow-images flow-picture

flow-synth:
	tclsh flow/run.tcl synth

flow-floorplan:
	tclsh flow/run.tcl floorplan

flow-place:
	tclsh flow/run.tcl place

flow-cts:
	tclsh flow/run.tcl cts

flow-route:
	tclsh flow/run.tcl route

# The last stage adds the seal ring and the fill that the kit's density rules need to the streamed GDS.
flow-final:
	tclsh flow/run.tcl seal

# The base flow's routed chip, before the post-route ECO.
flow-base-final:
	tclsh flow/run.tcl final

# CI
# Global placement is the last stage in CI. The checks fail it on an unconstrained endpoint, a constraint that
# matches nothing, a misplaced macro or an unconnected supply.
flow-ci:
	tclsh flow/run.tcl global_place
	for mode in flow func shift capture bist; do \
	    CI_MODE=$$mode openroad -no_init -no_splash -threads 8 -exit flow/ci_checks.tcl || exit 1; \
	done
	$(MAKE) flow-check-floorplan

flow-placed-odb:
	@echo $(FLOW_RESULTS)/3_3_place_gp.odb

flow-check-floorplan:
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Slack at the slow corner, the worst path of each group and a trial global route, after placement.
flow-report-placed: flow-place
	openroad -no_init -no_splash -threads 8 -exit flow/report_placed.tcl

# The GUI renders off screen, so images can be made without a display.
flow-images:
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/save_images.tcl

# The README's layout picture, from the finished GDS.
flow-picture:
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -zz -r flow/layout_picture.py \
	    -rd input=$(FINAL_RESULTS)/6_final_finished.gds -rd output=runs/layout.png
