# the ring node's change on a derived level's routed design, as in B1: the spares of the nearest free
# cluster rewired, the changed nets routed alone on the signal layers with every other wire held, and
# spliced into the level's DEF; the result is stage 11_ring and the level's final DEF and netlist
RING_DIR = $(FLOW)/ring
RING_ENV = FLOW_RESULTS=$(RING_DIR) RING_START_DEF=$(FLOW)/10_final.def B1_PLAN=$(RING_DIR)/plan.txt \
  B1_CONNECT_DEF=$(RING_DIR)/connect.def B1_SCRATCH_DEF=$(RING_DIR)/scratch.def B1_ANCHORS=$(RING_DIR)/anchors.txt \
  B1_ROUTED_DEF=$(RING_DIR)/routed.def RING_DEF=$(RING_DIR)/spliced.def RING_ANY_LAYER=1 DESIGN_TOP=$(DESIGN_TOP)

# a step reruns when the hash of its inputs changes; the last also when the final DEF is not its own
# usage: $(call ring_step,name,input files,command,further test)
define ring_step
@mkdir -p $(RING_DIR)
@key=$$(cat $(2) flow/setup.tcl flow/settings.tcl eco/settings.tcl $(LEVEL_SETTINGS) $(TOOLS_MK) | sha256sum | cut -d' ' -f1); \
if [ "$$key" = "$$(cat $(RING_DIR)/$(1).key 2>/dev/null)" ] $(4); then \
  echo "ring $(1): inputs unchanged"; \
else \
  echo "ring $(1): running"; rm -f $(RING_DIR)/$(1).key; start=$$(date +%s); \
  ( $(3) ) && echo $$key > $(RING_DIR)/$(1).key && echo "ring $(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

define ring_steps
$(call ring_step,connect,$(FLOW)/10_final.key eco/ring_level.tcl eco/ring_connect.tcl eco/spares.tcl,\
  $(RING_ENV) $(call pnr,eco/ring_level.tcl,$(RING_DIR)/connect.log))
$(call ring_step,prepare,$(RING_DIR)/connect.key eco/b1_splice.py,\
  python3 eco/b1_splice.py prepare --connect $(RING_DIR)/connect.def --plan $(RING_DIR)/plan.txt \
  --out $(RING_DIR)/scratch.def --anchors $(RING_DIR)/anchors.txt --any-layer > $(RING_DIR)/prepare.log || { cat $(RING_DIR)/prepare.log; false; })
$(call ring_step,route,$(RING_DIR)/prepare.key eco/b1_route.tcl,\
  $(RING_ENV) $(call pnr,eco/b1_route.tcl,$(RING_DIR)/route.log))
$(call ring_step,splice,$(RING_DIR)/route.key eco/b1_splice.py,\
  python3 eco/b1_splice.py splice --start $(FLOW)/10_final.def --connect $(RING_DIR)/connect.def \
  --plan $(RING_DIR)/plan.txt --prepared $(RING_DIR)/scratch.def --routed $(RING_DIR)/routed.def \
  --out $(RING_DIR)/spliced.def --any-layer > $(RING_DIR)/splice.log || { cat $(RING_DIR)/splice.log; false; })
$(call ring_step,final,$(RING_DIR)/splice.key eco/ring_final.tcl,\
  $(RING_ENV) FLOW_RESULTS=$(FLOW) $(call pnr,eco/ring_final.tcl,$(RING_DIR)/final.log),\
  && cmp -s $(FLOW)/11_ring.def $(FLOW)/final/$(DESIGN_TOP).def)
@grep -h "^ring node:" $(RING_DIR)/connect.log
@tail -n 1 $(RING_DIR)/splice.log
endef
