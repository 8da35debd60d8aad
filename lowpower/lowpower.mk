LOWPOWER_DIR = build/lowpower
LOWPOWER_PATCHES = $(PATCHES) eco/smp_ready_register.patch $(sort $(wildcard lowpower/*.patch))
LOWPOWER_STAMP = $(LOWPOWER_DIR)/rtl.stamp
LOWPOWER_DIGEST_FILE = $(LOWPOWER_DIR)/inputs.sha

# The digest of the sources and patches is written while the makefile is read,
# and only when it differs, so that a changed, added or removed file reruns the
# patches whatever its time.
LOWPOWER_DIGEST := $(shell sha1sum $(sort $(wildcard rtl/*.sv)) $(LOWPOWER_PATCHES) patches/patches.mk lowpower/lowpower.mk | sha1sum | cut -c1-40)
$(shell mkdir -p $(LOWPOWER_DIR) && { echo '$(LOWPOWER_DIGEST)' | cmp -s - $(LOWPOWER_DIGEST_FILE) || echo '$(LOWPOWER_DIGEST)' > $(LOWPOWER_DIGEST_FILE); })

lowpower-rtl: $(LOWPOWER_STAMP)

# the patches of every configuration, the ready register of the ECO, then the
# revision's own patches, on a fresh copy
$(LOWPOWER_STAMP): $(LOWPOWER_DIGEST_FILE)
	@rm -rf $(LOWPOWER_DIR)/rtl $(LOWPOWER_DIR)/work $@
	@mkdir -p $(LOWPOWER_DIR)/work/rtl
	cp rtl/*.sv $(LOWPOWER_DIR)/work/rtl/
	@for patch in $(LOWPOWER_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(LOWPOWER_DIR)/work < $$patch \
	    || { echo "lowpower-rtl: $$patch does not apply, the partial copy is left in $(LOWPOWER_DIR)/work" >&2; exit 1; }; \
	done
	@mv $(LOWPOWER_DIR)/work/rtl $(LOWPOWER_DIR)/rtl
	@rm -rf $(LOWPOWER_DIR)/work
	@touch $@ $(LOWPOWER_DIR)/rtl/*.sv

$(LOWPOWER_DIR)/rtl/%.sv: $(LOWPOWER_STAMP)
	@test -f $@ || { echo "lowpower-rtl: no $@ after the patches" >&2; exit 1; }

.PHONY: lowpower-rtl
