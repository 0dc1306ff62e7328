# Layout flow settings shared by both levels

# Bar the smallest drive strengths, which crowd the pins, the flops that
# have no scan twin, and the scan flops and clock gates except where the
# scripts put them. The platform overwrites this list, so the build passes it
# on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# $(call stage_guard,DATABASE,SCRIPTS): remove DATABASE when a script is newer
define stage_guard
$(1): $(2)
	rm -f $(1)
endef
