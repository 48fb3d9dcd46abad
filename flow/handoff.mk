# Hand-off views of the tile and the top

HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_MODES = func shift
HANDOFF_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

include tools/handoff.mk

.PHONY: handoff

# Bring each level's final layout and views up to date, one level after the other, so that no two runs refresh
# one level's stamps together. A stage whose stamp holds still does not run again.
# The mode constraints source port budgets that count from the layout's clock arrivals, so each level's are
# written out against its final layout, and the hand-off script loads every delivered file alone.
handoff:
	$(LEVEL_MAKE) LEVEL=wre_tile VIEWS_STAGE=final final views
	$(LEVEL_MAKE) LEVEL=wre_top VIEWS_STAGE=final final views
	$(HANDOFF_SDC_WRITE) LEVEL=wre_tile
	$(HANDOFF_SDC_WRITE) LEVEL=wre_top
	python3 scripts/handoff.py --build $(BUILD_DIR) --out $(HANDOFF_DIR) --level wre_tile --level wre_top \
	    --modes $(HANDOFF_MODES) --rc-rules $(HANDOFF_RC_RULES) --sdc-check '$(HANDOFF_SDC_CHECK)'
