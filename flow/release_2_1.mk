# release 2.1: the STATS header's FULL_SEEN flag and design revision, made in metal with spares
# on release 2.0's routed top

R21 := alpm_top_2_1
R21_BUILD := $(BUILD)/$(R21)
R21_SRC := $(R21_BUILD)/src
R21_PATCHES := $(sort $(wildcard eco/*.patch))
R21_COPIED := rtl tb model tests

.PHONY: r21-src r21-synth

# The patches apply to a copy, so that rtl/ and the rest keep release 2.0 and make rebuilds its
# routed top, which is the start of the change.
r21-src: $(R21_SRC)/applied.stamp

$(R21_BUILD)/src.stamp: FORCE
	$(call stamp,$(R21_PATCHES) $(shell git ls-files $(R21_COPIED) 2>/dev/null || find $(R21_COPIED) -type f),$(R21_COPIED))

$(R21_SRC)/applied.stamp: $(R21_BUILD)/src.stamp
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r $(R21_COPIED) $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -p1 -s -d $(R21_SRC) < $$patch || exit 1; done
	touch $@

# the patched RTL, synthesized as the top is: the netlist that the changed top is proved against
R21_RTL = $(addprefix $(R21_SRC)/,$(alpm_top_RTL))
R21_MAKE = $(MAKE) LEVEL=alpm_top BUILD_LEVEL=$(R21_BUILD) RTL_FILES="$(R21_RTL)"

r21-synth: r21-src
	$(R21_MAKE) synth
