# ----------------------------------------------------------------
# eco.mk  Release 1.1: the patched copy of the RTL and bench
# ----------------------------------------------------------------
# Release 1.1 is release 1.0 with eco/srm_1_1.patch. The patch is
# applied to a copy of rtl/, tb/ and design.json in build/eco/src, and
# build/eco/design.json names the copy's files from the project's root.

ECO_PATCH  := $(ROOT)/eco/srm_1_1.patch
ECO_BUILD  := $(ROOT)/build/eco
ECO_SRC    := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_INPUTS := $(ROOT)/design.json $(wildcard $(ROOT)/rtl/*.v $(ROOT)/tb/*.sv $(ROOT)/tb/*.svh $(ROOT)/tb/*.mk)

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) $(ECO_INPUTS) $(ROOT)/eco/design_json.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(ROOT) && cp -r --parents rtl tb design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s <$(ECO_PATCH)
	python3 $(ROOT)/eco/design_json.py $(ECO_SRC)/design.json build/eco/src >$@
