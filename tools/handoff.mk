# Tool commands of the hand-off

# Run one session of a hand-off script in the router, which takes its
# settings from the environment.
HANDOFF_PNR = $(PNR_EXE) -exit -no_splash -threads $(HANDOFF_THREADS)

# $(call handoff_congestion,LOG,REPORT,LEVEL): the global router's last
# congestion table by layer, with the lines on overflow and wire length
# that follow it
define handoff_congestion
	@test -f $(1) || { echo "handoff: congestion of $(3) needs $(1), not found"; exit 1; }
	@mkdir -p $(dir $(2))
	@{ echo "# Global route congestion of $(3) by layer, from $(1)"; \
	  awk '/Final congestion report/ { block = ""; keep = 1 } \
	       keep { block = block $$0 "\n" } \
	       keep && /GRT-0014/ { keep = 0 } \
	       END { printf "%s", block }' $(1); } > $(2)
	@grep -q '^Total ' $(2) || { echo "handoff: $(1) holds no congestion table by layer"; exit 1; }
	@echo "handoff: wrote $(2)"
endef
