# READ TIME-OUT ECO
# Release 1.2 is release 1.1's routed database with the read time-out added
# as a functional change. The 1.1 sources stay as they are; the patches here
# are applied to a copy under the build folder.
ECO := eco/read_timeout
ECO_BUILD := $(BUILD)/eco/read_timeout
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard $(ECO)/*.patch)
ECO_CONFIG := signoff/margam_te_read_timeout.toml
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/margam_te.v

.PHONY: eco-sources eco-synth eco

$(ECO_BUILD)/sources.stamp: $(ECO_PATCHES) $(shell cat rtl/files.f) $(wildcard tb/* model/*.py) FORCE
	$(content_stamp)

# rtl.patch, tb.patch and model.patch each apply to their own folder
$(ECO_SRC)/rtl/files.f: $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for part in rtl tb model; do \
	  if [ -f $(ECO)/$$part.patch ]; then \
	    patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $(ECO)/$$part.patch; \
	  fi; \
	done
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f > $@

eco-sources: $(ECO_SRC)/rtl/files.f

# The patched RTL, synthesized with the release 1.1 settings
eco-synth: $(ECO_NETLIST)

# The inner call takes the synthesis rule itself, so this one steps aside there.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): $(ECO_SRC)/rtl/files.f FORCE
	$(MAKE) --no-print-directory $@ SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES=$<
endif
