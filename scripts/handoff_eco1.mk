# Release 1.1: the top's abstract and timing views from the ECO's final layout

ECO1_VIEW_DIR = $(abspath $(BUILD))/cpe_eco1
ECO1_VIEWS = $(addprefix $(BUILD)/cpe_eco1/,cpe.lef cpe_slow.lib cpe_typical.lib cpe_fast.lib)
ECO1_VIEW_INPUTS = $(addprefix $(BUILD)/cpe_eco1/,6_final.odb 6_final.spef) \
  $(addprefix $(BUILD)/cpe_tile/,cpe_tile.lef cpe_tile_slow.lib cpe_tile_typical.lib cpe_tile_fast.lib) \
  flow/scripts/top_abstract.tcl constraints/cpe_view.sdc flow/cpe/config.mk flow/top.mk scripts/handoff_eco1.mk
.PHONY: eco1-abstract-views eco1-abstract-views-run

eco1-abstract-views:
	$(call stage,eco1-abstract-views,$(ECO1_VIEW_INPUTS),$(ECO1_VIEWS),eco1-final)

# The released top's sessions (top-abstract-views-run), one corner each, with the
# top's results folder moved to the ECO's. That takes the database, the flow's own
# extraction, the views and the logs there. Old views go first, since the recipe
# ends by testing that each view exists.
eco1-abstract-views-run:
	rm -f $(ECO1_VIEWS)
	$(MAKE) --no-print-directory top-abstract-views-run TOP_BUILD=$(ECO1_VIEW_DIR)
