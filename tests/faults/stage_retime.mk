# ============================================================================
# stage_retime.mk
# Stage slack report timed again on the routed database
# ============================================================================

.PHONY: stage-retime

# No dependencies, so that a patched constraint file times the existing
# layout instead of rebuilding it
stage-retime:
	@CORE_PERIOD_PS=$(BASE_PERIOD_PS) STAGE_SLACK_REPORT=$(call stage_slack_report,$(BASE_PERIOD_PS)) \
	  $(call layout_step,scripts/stage_slack_routed.tcl,$(LAYOUT)/final/retime.log) > /dev/null \
	  || { tail -n 20 $(LAYOUT)/final/retime.log; exit 1; }
	@cat $(call stage_slack_report,$(BASE_PERIOD_PS))
