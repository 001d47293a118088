# Tool commands of the compact derivative

# Synthesis with the derivative's SRAMs: the arguments of synthesize
define compact_synthesize
	rm -rf $(1)/stages
	mkdir -p $(1)
	SYNTH_TOP=pqs SYNTH_OUT=$(1) SYNTH_FILES="$(3)" \
	SYNTH_PARAMETERS="$(2)" SYNTH_SDC=$(4) \
	SYNTH_VT="$(5)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) tools/synth_compact.tcl 2>&1 | tee $(1)/synth.log
endef

# Equivalence with the derivative's SRAM views
COMPACT_EQUIV_LIBS = $(foreach vt,$(EQUIV_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
