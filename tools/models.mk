# Delay-free pad models from the kit's Liberty, for our own simulations.
# The kit's Verilog pad models declare the pad pin inout; the Liberty view, which sign-off
# simulates from, has it as an input or output, so we build ours the same way.

KIT_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PAD_MODELS := build/models/io_models.v

$(PAD_MODELS): $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
	mkdir -p $(dir $@)
	gatesyn models --lib $< -o $@

models: $(PAD_MODELS)
.PHONY: models
