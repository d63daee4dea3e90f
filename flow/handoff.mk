# Hand-off views for chip integration: each level's GDS, netlist, SPEF and
# SDC by mode, the partitions' LEF and Liberty by corner, and the tap
# arrival report of the H-tree

HANDOFF := build/handoff
.PHONY: handoff
handoff: finish-engine finish-fading views-slice final-slice
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for level in engine fading slice; do \
		mkdir -p $(HANDOFF)/$$level; \
		cp $(call results,$$level)/6_final.gds $(call results,$$level)/6_final.v \
			$(call results,$$level)/6_final.spef $(HANDOFF)/$$level/; \
		cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc constraints/$$level.sdc $(HANDOFF)/$$level/; \
	done
	cp build/slice/views/*.lef build/slice/views/*.lib $(HANDOFF)/
	$(MAKE) --no-print-directory taps-slice TAP_STAGE=6_final > $(HANDOFF)/slice/tap_arrivals.txt
	ls -R $(HANDOFF)
