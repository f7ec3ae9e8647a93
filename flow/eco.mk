# ECO REVISION
# The revised arbiter rule is a patch on a copy of the frozen RTL and bench. Patches apply in name order.
ECO_RTL_PATCHES = $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES = $(sort $(wildcard eco/tb/*.patch))

.PHONY: eco-rtl

eco-rtl: $(ECO_BUILD)/rtl.patched $(ECO_BUILD)/tb.patched

$(ECO_BUILD)/rtl.patched: $(wildcard rtl/*.sv) $(ECO_RTL_PATCHES)
	rm -rf $(ECO_BUILD)/rtl $@
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	for patch in $(abspath $(ECO_RTL_PATCHES)); do patch -s -d $(ECO_BUILD) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The bench is copied even without a patch of its own, so that the ECO design files always name the copy.
$(ECO_BUILD)/tb.patched: $(wildcard tb/*.sv tb/macros/*.sv) $(ECO_TB_PATCHES)
	rm -rf $(ECO_BUILD)/tb $@
	mkdir -p $(ECO_BUILD)
	cp -r tb $(ECO_BUILD)/tb
	for patch in $(abspath $(ECO_TB_PATCHES)); do patch -s -d $(ECO_BUILD) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
