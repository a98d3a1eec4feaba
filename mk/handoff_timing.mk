# Hand-off views timed against sign-off
# Read after the Makefile, which sets HANDOFF and HANDOFF_REVISIONS, and exports
# PLATFORM_DIR, FLOW_TOP and FLOW_VT.

HANDOFF_TIMING := build/handoff-timing
HANDOFF_TIMING_CORNERS := SS TT FF
HANDOFF_TIMING_THREADS ?= 4
HANDOFF_TIMING_SESSION = openroad -no_splash -no_init -threads $(HANDOFF_TIMING_THREADS) -exit flow/handoff_timing.tcl

# Revision, hand-off views, sign-off output and routed layout
HANDOFF_TIMING_REVISIONS = $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_field,1,$(revision)) \
  $(HANDOFF)/$(call handoff_field,1,$(revision)) $(call handoff_field,4,$(revision)) $(call handoff_field,2,$(revision)))

.PHONY: handoff-timing handoff-timing-bad

# The views and sign-off outputs are read as they stand; nothing is built. Every
# session runs alone, one after the other, and the first failure stops the target.
# The summary fails where any port of a view reads better than sign-off.
handoff-timing:
	@test -n "$(HANDOFF_TIMING_REVISIONS)" || { echo "handoff timing: FAIL: read this file after the Makefile"; exit 1; }
	@set -- $(HANDOFF_TIMING_REVISIONS); \
	while [ $$# -gt 0 ]; do \
	  views=$$2; signoff=$$3; shift 4; \
	  for file in $$views/$(FLOW_TOP).v $$views/$(FLOW_TOP).lef $$views/$(FLOW_TOP)_func.sdc \
	      $$signoff/report.json $(foreach corner,$(HANDOFF_TIMING_CORNERS),$$views/$(FLOW_TOP)_$(corner).lib \
	      $$signoff/parasitics/$(corner).spef $$signoff/timing/func/$(corner)/sta.tsv); do \
	    test -f $$file || { echo "handoff timing: FAIL: no $$file (make handoff, or a whole sign-off run)"; exit 1; }; \
	  done; \
	  for corner in $(HANDOFF_TIMING_CORNERS); do \
	    test -f $$views/$(FLOW_TOP)_$$corner.spef -o -f $$views/$(FLOW_TOP).spef \
	      || { echo "handoff timing: FAIL: no SPEF in $$views (make handoff)"; exit 1; }; \
	  done; \
	done
	@rm -rf $(HANDOFF_TIMING) && mkdir -p $(HANDOFF_TIMING)
	@set -e; start=$$(date +%s); set -- $(HANDOFF_TIMING_REVISIONS); \
	while [ $$# -gt 0 ]; do \
	  revision=$$1; views=$$2; signoff=$$3; shift 4; \
	  export FLOW_VT="$$(case $$revision in fast|fast_rco) echo $(VT_fast);; *) echo $(VT_base);; esac)"; \
	  mkdir -p $(HANDOFF_TIMING)/$$revision; \
	  for corner in $(HANDOFF_TIMING_CORNERS); do \
	    for step in handoff-spef signoff-spef liberty; do \
	      case $$step in \
	        handoff-spef) spef=$$views/$(FLOW_TOP)_$$corner.spef; test -f $$spef || spef=$$views/$(FLOW_TOP).spef;; \
	        signoff-spef) spef=$$signoff/parasitics/$$corner.spef;; \
	        *) spef=;; \
	      esac; \
	      log=$(HANDOFF_TIMING)/$$revision/$${corner}_$$step.log; \
	      echo "== handoff timing $$revision $$corner $$step"; \
	      begin=$$(date +%s); \
	      if ! HANDOFF_TIMING_STEP=$$step HANDOFF_TIMING_OUT=$(HANDOFF_TIMING) HANDOFF_TIMING_REVISION=$$revision \
	          HANDOFF_TIMING_CORNER=$$corner HANDOFF_TIMING_VIEWS=$$views HANDOFF_TIMING_SPEF=$$spef \
	          $(HANDOFF_TIMING_SESSION) > $$log 2>&1; then \
	        tail -n 20 $$log; echo "handoff timing: FAIL: $$revision $$corner $$step, see $$log"; exit 1; \
	      fi; \
	      grep "^handoff timing: " $$log || true; \
	      echo "$$revision $$corner $$step $$(( $$(date +%s) - begin )) s" >> $(HANDOFF_TIMING)/times.txt; \
	    done; \
	  done; \
	done; \
	echo "total $$(( $$(date +%s) - start )) s" >> $(HANDOFF_TIMING)/times.txt
	@tail -n 1 $(HANDOFF_TIMING)/times.txt
	@HANDOFF_TIMING_STEP=summary HANDOFF_TIMING_OUT=$(HANDOFF_TIMING) HANDOFF_TIMING_REVISIONS="$(HANDOFF_TIMING_REVISIONS)" \
	  HANDOFF_TIMING_CORNERS="$(HANDOFF_TIMING_CORNERS)" tclsh flow/handoff_timing.tcl

# The same comparison must fail on a known-bad view: the first revision's SS view
# with its clock tree tables as the model writes them, without derates. The
# netlist figures are those of the last make handoff-timing.
HANDOFF_TIMING_BAD := build/handoff-timing-bad
HANDOFF_TIMING_FIRST = $(word 1,$(HANDOFF_TIMING_REVISIONS))
handoff-timing-bad:
	@set -- $(HANDOFF_TIMING_REVISIONS); \
	for file in $(HANDOFF_TIMING)/$(HANDOFF_TIMING_FIRST)/SS_handoff-spef.tsv $(HANDOFF_TIMING)/$(HANDOFF_TIMING_FIRST)/SS_signoff-spef.tsv \
	    $(HANDOFF_TIMING)/$(HANDOFF_TIMING_FIRST)/SS_signoff-spef_ports.tsv $$2/liberty.sdc $$2/$(FLOW_TOP)_SS.spef; do \
	  test -f $$file || { echo "handoff timing bad: FAIL: no $$file (make handoff and make handoff-timing first)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_TIMING_BAD) && mkdir -p $(HANDOFF_TIMING_BAD)/views $(HANDOFF_TIMING_BAD)/$(HANDOFF_TIMING_FIRST)
	@set -- $(HANDOFF_TIMING_REVISIONS); views=$$2; signoff=$$3; layout=$$4; bad=$(HANDOFF_TIMING_BAD); \
	cp $$views/$(FLOW_TOP).v $$views/$(FLOW_TOP).lef $$views/$(FLOW_TOP)_func.sdc $$bad/views/; \
	cp $(HANDOFF_TIMING)/$(HANDOFF_TIMING_FIRST)/SS_handoff-spef.tsv $(HANDOFF_TIMING)/$(HANDOFF_TIMING_FIRST)/SS_signoff-spef.tsv \
	  $(HANDOFF_TIMING)/$(HANDOFF_TIMING_FIRST)/SS_signoff-spef_ports.tsv $$bad/$(HANDOFF_TIMING_FIRST)/; \
	echo "== handoff timing bad: $(HANDOFF_TIMING_FIRST) SS view with the clock tree tables as written"; \
	HANDOFF_LAYOUT=$$layout HANDOFF_OUT=$$bad/views HANDOFF_CORNER=SS HANDOFF_SDC=$$views/liberty.sdc \
	  HANDOFF_SPEF=$$views/$(FLOW_TOP)_SS.spef HANDOFF_TREE_TABLES=written \
	  $(LAYOUT) flow/handoff.tcl > $$bad/views/liberty_SS.log 2>&1 || { tail -n 20 $$bad/views/liberty_SS.log; exit 1; }; \
	HANDOFF_TIMING_STEP=liberty HANDOFF_TIMING_OUT=$$bad HANDOFF_TIMING_REVISION=$(HANDOFF_TIMING_FIRST) HANDOFF_TIMING_CORNER=SS \
	  HANDOFF_TIMING_VIEWS=$$bad/views $(HANDOFF_TIMING_SESSION) > $$bad/$(HANDOFF_TIMING_FIRST)/SS_liberty.log 2>&1 \
	  || { tail -n 20 $$bad/$(HANDOFF_TIMING_FIRST)/SS_liberty.log; exit 1; }; \
	HANDOFF_TIMING_STEP=summary HANDOFF_TIMING_OUT=$$bad HANDOFF_TIMING_REVISIONS="$(HANDOFF_TIMING_FIRST) $$bad/views $$signoff $$layout" \
	  HANDOFF_TIMING_CORNERS=SS tclsh flow/handoff_timing.tcl > $$bad/summary.log 2>&1; status=$$?; \
	grep '^handoff timing: ' $$bad/summary.log; \
	if [ $$status -eq 1 ] && grep -q '^handoff timing: FAIL: $(HANDOFF_TIMING_FIRST) SS hold: [1-9][0-9]* of [0-9]* ports read better' $$bad/summary.log; then \
	  echo "handoff timing failed the view without derates in its clock tree tables, as it should"; \
	else tail -n 20 $$bad/summary.log; echo "handoff timing did not fail the view without derates in its clock tree tables (exit $$status)"; exit 1; fi
