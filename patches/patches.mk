# The RTL that every configuration builds is rtl/ with the patches of this
# folder, applied in name order to a copy in build/patched/rtl. The ECO and the
# low-power revision apply their own patches after these.
PATCHED_DIR = build/patched
PATCHES = $(sort $(wildcard patches/*.patch))
PATCHED_STAMP = $(PATCHED_DIR)/rtl.stamp
PATCHED_DIGEST_FILE = $(PATCHED_DIR)/inputs.sha

# The digest of the sources and patches is written while the makefile is read,
# and only when it differs, so that a changed, added or removed file reruns the
# patches whatever its time.
PATCHED_DIGEST := $(shell sha1sum $(sort $(wildcard rtl/*.sv)) $(PATCHES) patches/patches.mk | sha1sum | cut -c1-40)
$(shell mkdir -p $(PATCHED_DIR) && { echo '$(PATCHED_DIGEST)' | cmp -s - $(PATCHED_DIGEST_FILE) || echo '$(PATCHED_DIGEST)' > $(PATCHED_DIGEST_FILE); })

patched-rtl: $(PATCHED_STAMP)

$(PATCHED_STAMP): $(PATCHED_DIGEST_FILE)
	@rm -rf $(PATCHED_DIR)/rtl $(PATCHED_DIR)/work $@
	@mkdir -p $(PATCHED_DIR)/work/rtl
	cp rtl/*.sv $(PATCHED_DIR)/work/rtl/
	@for patch in $(PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(PATCHED_DIR)/work < $$patch \
	    || { echo "patched-rtl: $$patch does not apply to rtl/, the partial copy is left in $(PATCHED_DIR)/work" >&2; exit 1; }; \
	done
	@mv $(PATCHED_DIR)/work/rtl $(PATCHED_DIR)/rtl
	@rm -rf $(PATCHED_DIR)/work
	@touch $@ $(PATCHED_DIR)/rtl/*.sv

$(PATCHED_DIR)/rtl/%.sv: $(PATCHED_STAMP)
	@test -f $@ || { echo "patched-rtl: no $@ after the patches" >&2; exit 1; }

.PHONY: patched-rtl
