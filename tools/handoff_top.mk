# HAND-OFF TEST TOP
# The test top of the hand-off models holds only kit cells and the block.
# gatesyn's elaboration keeps library cells as instances and neither sizes
# nor buffers them, where its synthesis had resized the stage flops and
# buffered the clock and reset nets. The block's model declares its ports.
define elaborate_top
$(SYNTH) elab --top $(2) --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(3) \
  -o $@ $(1) > $@.log 2>&1 || { cat $@.log; exit 1; }
endef
