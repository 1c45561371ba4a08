# ----------------------------------------------------------------------------
# tools.mk : commands and options of the team's tools
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH          ?= gatesyn
SYNTH_THREADS  ?= 4
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT)

# Lint under the chip rules
# The kit's clock gate has no RTL, so its simulation model is read as a
# trusted cell that the rules do not judge.
LINT_RUN        = $(SYNTH) lint --rules chip --no-async --rising-only \
                  --ours tb/models/ICGx1_ASAP7_75t_L.sv

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR            ?= laypnr
PNR_THREADS    ?= 4
PNR_RUN         = $(PNR) -exit -threads $(PNR_THREADS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM            ?= poppy
SIM_RUN         = $(SIM) sim --threads 1 --timescale 1ns/1ps

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQCHECK        ?= eqcheck
EQCHECK_REF     = $(SYNTH) ref

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
XPROP_RUN       = tools/xprop.sh

# ----------------------------------------------------------------------------
# Equivalence of the flow's last netlists
# ----------------------------------------------------------------------------
EQUIV_RUN       = tools/eqcheck.sh

# ----------------------------------------------------------------------------
# Endpoints that a functional ECO changes
# ----------------------------------------------------------------------------
ECO_DIFF_SCRIPT := tools/eco_diff.sh
ECO_DIFF_RUN     = $(ECO_DIFF_SCRIPT)
