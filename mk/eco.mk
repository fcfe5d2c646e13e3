# CLEAR_ERRORS ECO
# The released rtl/ and tb/ stay frozen. eco-copy rebuilds build/eco/ from them
# and applies the patch there, and eco-bench runs the released bench checks on
# that copy through signoff/gcr-base-eco.toml.
ECO_PATCH ?= eco/clear_errors.patch
ECO_DIR = build/eco
ECO_CONFIG = signoff/gcr-base-eco.toml

.PHONY: eco-copy eco-bench eco-design-bench eco-mutants eco-coverage

# patch --dry-run first so that a patch that does not apply leaves no half-patched copy.
eco-copy:
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 --dry-run --batch --forward -d $(ECO_DIR) < $(ECO_PATCH) || { echo "eco-copy: $(ECO_PATCH) does not apply"; rm -rf $(ECO_DIR); exit 1; }
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)
	! find $(ECO_DIR) -name '*.rej' -o -name '*.orig' | grep .

eco-design-bench: eco-copy
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff/eco-bench

eco-mutants: eco-copy
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco-mutants

eco-coverage: eco-copy
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/eco-coverage

eco-bench: eco-copy
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff/eco-bench
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco-mutants
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/eco-coverage
