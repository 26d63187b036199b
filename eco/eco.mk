# ECO RTL
# The frozen RTL in a copy under build/eco, with each ECO's patch applied in order. rtl/ itself is never
# patched, so that make still rebuilds the frozen database from it. A patch that does not apply exactly
# fails the target.
ECO_BUILD := build/eco
ECO_PATCHES := eco/r28.patch
ECO_RTL := $(ECO_BUILD)/rtl

eco-rtl: $(ECO_BUILD)/rtl.done $(ECO_BUILD)/design.json

$(ECO_BUILD)/rtl.done: $(wildcard rtl/*.sv) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_RTL) $@
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	for patch in $(ECO_PATCHES); do \
	  patch --forward --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_BUILD) < $$patch || exit 1; \
	done
	touch $@

# The design's description for the ECO's sign-off, the same as design.json with the RTL files taken from the copy.
$(ECO_BUILD)/design.json: design.json eco/eco.mk
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + name[3:] if name.startswith("rtl/") else name for name in design["files"]]; \
	  print(json.dumps(design, indent=2))' design.json $(ECO_RTL) > $@

.PHONY: eco-rtl
