# ==== REVISION 3.1 ====
# Revision 3.1 moves every clock gate's test enable to scan_en and holds the
# macros' memory enables low while the chains shift, by a metal-only change
# of the 3.0 layout. The frozen sources stay as they are, so make still
# builds 3.0: the patches in eco/ are applied to a copy in build/eco31/src,
# whose design description names the copied files.
ECO = build/eco31
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb tests scripts design.json design_150.json
ECO_SOURCES = $(ECO_PATCHES) design.json design_150.json $(RTL_FILES) $(sort $(wildcard tb/* tests/*/* scripts/*))

.PHONY: eco-src
eco-src: $(ECO_SRC)/done

$(ECO)/src_inputs.sha: FORCE
	$(call content_stamp,$(ECO_SOURCES),true)

$(ECO_SRC)/done: $(ECO)/src_inputs.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SRC) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	for description in design design_150; do \
	  sed -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/$$description.json > $(ECO)/$$description.json; \
	done
	touch $@

# The patched RTL's netlist, for sign-off's comparison of the ECO layout.
include tools/eco.mk

.PHONY: eco-synth
eco-synth: $(ECO)/synth/blff.v
