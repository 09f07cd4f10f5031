# SYNTHESIS OF RELEASE 1.4'S SPEED GRADE
# $(call synthesize_1200_power,OUT_DIR,SDC,RTL_FILES)
synthesize_1200_power = gatesyn tools/synth_1200_power.tcl $(1) $(2) $(3)
