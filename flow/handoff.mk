# HAND-OFF
# The integrator's set: both GDS files, the stripe's abstract and timing models, the top's own abstract and models, the
# routed netlists and parasitics, and the constraints of every mode.
HANDOFF := build/handoff
.PHONY: handoff
build/nae_top/nae_top.lef build/nae_top/nae_top_slow.lib build/nae_top/nae_top_typical.lib build/nae_top/nae_top_fast.lib: build/nae_top/views.done
	@test -f $@ || { echo "$@ was not written"; exit 1; }

handoff: build/nae_stripe/8_final.gds build/nae_top/8_final.gds build/nae_stripe/8_final.v build/nae_top/8_final.v \
  build/nae_stripe/nae_stripe.lef build/nae_top/nae_top.lef build/nae_top/nae_top_slow.lib
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	for level in nae_stripe nae_top; do \
	  cp build/$$level/8_final.gds $(HANDOFF)/gds/$$level.gds; \
	  cp build/$$level/$$level.lef $(HANDOFF)/lef/; \
	  cp build/$$level/$${level}_slow.lib build/$$level/$${level}_typical.lib build/$$level/$${level}_fast.lib $(HANDOFF)/lib/; \
	  cp build/$$level/8_final.v $(HANDOFF)/netlist/$$level.v; \
	  cp build/$$level/8_final.spef $(HANDOFF)/spef/$$level.spef; \
	done
	cp constraints/*.sdc $(HANDOFF)/sdc/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "hand-off set in $(HANDOFF): $$(find $(HANDOFF) -type f | wc -l) files"
