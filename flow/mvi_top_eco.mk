# RELEASE 1.2 ECO
# The patches in eco/ apply, in name order, to a copy of the released RTL,
# bench and model. The ECO's synthesis, layout stage and sign-off read the
# copy, and the released files stay as they are.
ECO := build/mvi_top_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: eco-source

eco-source: $(ECO)/src/applied

$(ECO)/src/applied: $(ECO_PATCHES) $(ECO_SOURCES) flow/mvi_top_eco.mk
	@rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl tb model $(ECO)/src/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo $(ECO_PATCHES) > $@
