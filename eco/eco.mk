ECO_DIR = build/eco
ECO_PATCHES = $(PATCHES) $(sort $(wildcard eco/*.patch))
ECO_STAMP = $(ECO_DIR)/rtl.stamp
ECO_DIGEST_FILE = $(ECO_DIR)/inputs.sha

# The digest of the names and contents of the sources and patches is written
# while the makefile is read, and only when it differs, so that an added,
# removed or restored file reruns the patches although its time may be old.
ECO_DIGEST := $(shell sha1sum $(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES) patches/patches.mk eco/eco.mk | sha1sum | cut -c1-40)
$(shell mkdir -p $(ECO_DIR) && { echo '$(ECO_DIGEST)' | cmp -s - $(ECO_DIGEST_FILE) || echo '$(ECO_DIGEST)' > $(ECO_DIGEST_FILE); })

eco-rtl: $(ECO_STAMP)

# the patches of every configuration, then the ECO's, go onto a fresh copy,
# which replaces build/eco/rtl only when all apply
$(ECO_STAMP): $(ECO_DIGEST_FILE)
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/work $@
	@mkdir -p $(ECO_DIR)/work/rtl
	cp rtl/*.sv $(ECO_DIR)/work/rtl/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR)/work < $$patch \
	    || { echo "eco-rtl: $$patch does not apply to rtl/, the partial copy is left in $(ECO_DIR)/work" >&2; exit 1; }; \
	done
	@mv $(ECO_DIR)/work/rtl $(ECO_DIR)/rtl
	@rm -rf $(ECO_DIR)/work
	@touch $@ $(ECO_DIR)/rtl/*.sv

$(ECO_DIR)/rtl/%.sv: $(ECO_STAMP)
	@test -f $@ || { echo "eco-rtl: no $@ after the patches" >&2; exit 1; }

.PHONY: eco-rtl
