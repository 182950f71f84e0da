# ============================================================================
# stage_retime.mk
# Stage slack report timed again on the routed database
# ============================================================================

.PHONY: stage-retime

stage-retime:
	@$(call layout_step,tests/faults/stage_retime.tcl,$(LAYOUT)/final/retime.log) > /dev/null \
	  || { tail -n 20 $(LAYOUT)/final/retime.log; exit 1; }
	@cat $(LAYOUT)/final/stage_slack.rpt
