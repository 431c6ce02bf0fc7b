# =============================================================================
# tools.mk : tool commands of the flow
# =============================================================================

SYNTH       := gatesyn
PNR         := laypnr
SIM         := poppy
EQUIV       := eqcheck
DRAW        := openroad

# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
# SYNTH_RUN takes the output folder, the constraints and the RTL files.
SYNTH_RUN   = $(SYNTH) tools/synth.tcl
PNR_RUN     = $(PNR) -no_init -no_splash -exit
DRAW_RUN    = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp $(DRAW) -no_init -exit
SIM_RUN     = $(SIM) sim
EQUIV_RUN   = $(EQUIV) --config

# The constraints source sign-off's helper, which synthesis reads in a confined
# interpreter that sees only the folders it is given.
export SYNTH_SDC_DIR := /opt/signoff

# Router-specific steps that the layout scripts call by name
export PNR_HOOKS := tools/pnr_hooks.tcl
