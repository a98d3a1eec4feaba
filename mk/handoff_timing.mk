# Hand-off views timed against sign-off
# Read after the Makefile, which sets HANDOFF and HANDOFF_REVISIONS, and exports
# PLATFORM_DIR, FLOW_TOP and FLOW_VT.

HANDOFF_TIMING := build/handoff-timing
HANDOFF_TIMING_CORNERS := SS FF
HANDOFF_TIMING_THREADS ?= 4
HANDOFF_TIMING_SESSION = openroad -no_splash -no_init -threads $(HANDOFF_TIMING_THREADS) -exit flow/handoff_timing.tcl

# Revision, hand-off views, sign-off output and routed layout
HANDOFF_TIMING_REVISIONS = $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_field,1,$(revision)) \
  $(HANDOFF)/$(call handoff_field,1,$(revision)) $(call handoff_field,4,$(revision)) $(call handoff_field,2,$(revision)))

.PHONY: handoff-timing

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
