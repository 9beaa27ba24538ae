# patched copies of the RTL and the testbench
# SOURCE_PATCHES apply in order to copies under the level's build folder, and synthesis reads the copies.
SOURCE_DIR := $(BUILD)/src
.PHONY: sources

$(BUILD)/0_sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.v tb/cells/*.v) $(SOURCE_PATCHES),)

$(SOURCE_DIR)/.patched: $(BUILD)/0_sources.stamp
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp -r rtl tb $(SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do patch -s -d $(SOURCE_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

sources: $(SOURCE_DIR)/.patched

$(BUILD)/1_synth.stamp: $(SOURCE_DIR)/.patched
