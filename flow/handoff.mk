# Hand-off views of the tile and the top

HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_MODES = func shift
HANDOFF_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: handoff

# Bring each level's final layout and views up to date, one level after the other, so that no two runs refresh
# one level's stamps together. A stage whose stamp holds still does not run again.
handoff:
	$(LEVEL_MAKE) LEVEL=wre_tile VIEWS_STAGE=final final views
	$(LEVEL_MAKE) LEVEL=wre_top VIEWS_STAGE=final final views
	python3 scripts/handoff.py --build $(BUILD_DIR) --out $(HANDOFF_DIR) --level wre_tile --level wre_top \
	    --modes $(HANDOFF_MODES) --rc-rules $(HANDOFF_RC_RULES)
