# Tool commands of the flow

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT)

# Layout
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(CFR_THREADS)

# Equivalence
EQCHECK = eqcheck
EQCHECK_REF = $(SYNTH) ref
