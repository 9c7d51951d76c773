# ----------------------------------------------------------------
# release.mk  Twelve-container sources, layout and own checks
# ----------------------------------------------------------------
# The twelve-container chip is release 1.1 built with twelve containers
# (release 2.0, release_2_0/srm_2_0.patch) with the mends of release 2.1
# (release_2_0/srm_2_1.patch). Both patches apply in turn to release
# 1.1's patched copy (build/eco/src) and give build/release_2_1/src, so
# that no file that releases 1.0 and 1.1 build from changes. Its layout
# is the flow's RELEASE=2.0 variant, under build/flow12.

R20_PATCH  := $(ROOT)/release_2_0/srm_2_0.patch
R21_PATCH  := $(ROOT)/release_2_0/srm_2_1.patch
R20_BUILD  := $(ROOT)/build/release_2_1
R20_SRC    := $(R20_BUILD)/src
R20_DESIGN := $(R20_BUILD)/design.json

.PHONY: r20-src

r20-src: $(R20_DESIGN)

# The copy is made afresh beside the last one, and only files whose text
# changed are written over, so that synthesis and layout start again only
# when the RTL changes
$(R20_DESIGN): $(ECO_DESIGN) $(R20_PATCH) $(R21_PATCH) $(ROOT)/eco/design_json.py
	rm -rf $(R20_BUILD)/new && mkdir -p $(R20_BUILD)/new $(R20_SRC)
	cd $(ECO_SRC) && cp -r --parents rtl tb design.json $(R20_BUILD)/new/
	patch -d $(R20_BUILD)/new -p1 --no-backup-if-mismatch -s <$(R20_PATCH)
	patch -d $(R20_BUILD)/new -p1 --no-backup-if-mismatch -s <$(R21_PATCH)
	rsync -rc --delete $(R20_BUILD)/new/ $(R20_SRC)/
	rm -rf $(R20_BUILD)/new
	python3 $(ROOT)/eco/design_json.py $(R20_SRC)/design.json build/release_2_1/src >$@

# ================================================================
# Layout and checks
# ================================================================
# make r20-TARGET runs TARGET of the flow or of an own check on the
# twelve-container chip: r20-place, r20-final, r20-scan-sim, r20-ir and
# so on
R20_FILES = $(addprefix $(ROOT)/,$(shell python3 -c \
            'import json, sys; d = json.load(open("$(R20_DESIGN)")); print(" ".join(d[sys.argv[1]] if sys.argv[1] == "files" else d["bench"]["files"]))' $(1)))

R20_VARS = RELEASE=2.0 RTL_DESIGN=$(R20_DESIGN) \
           IMAGE_FILE=$(ROOT)/doc/images/srm_chip_2_1_placed.png \
           ROUTED_IMAGE=$(ROOT)/doc/images/srm_chip_2_1_routed.png

R20_OWN_VARS = $(R20_VARS) \
               RTL_FILES="$(call R20_FILES,files)" DFT_RTL_FILES="$(call R20_FILES,files)" \
               BENCH_FILES="$(call R20_FILES,bench)" BENCH_BUILD=$(R20_BUILD)/tb \
               DFT_BUILD=$(R20_BUILD)/dft DFT_FLOW=$(ROOT)/build/flow12 \
               MBIST_FAULT_BUILD=$(R20_BUILD)/mbist_fault POWER_DIR=$(R20_BUILD)/power \
               HANDOFF_DIR=$(R20_BUILD)/handoff PINOUT_COPY=$(ROOT)/doc/srm_chip_2_1_pinout.rst \
               SPARE_COPY=$(ROOT)/doc/srm_chip_2_1_spare_cells.rst

r20-%: r20-src
	$(MAKE) --no-print-directory $(R20_OWN_VARS) $*
