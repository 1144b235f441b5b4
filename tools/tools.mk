# synthesis, layout and the open viewer
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH)
LAYOUT ?= laypnr
LAYOUT_RUN = $(LAYOUT) -exit
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init
SIGNOFF ?= signoff
SIMULATOR ?= poppy
SIMULATOR_RUN = $(SIMULATOR) sim
# a random two-state start of one module, for the unit runs' @random_start=SEED:MODULE
SIMULATOR_RANDOM_START = --two-state=random:{seed} --two-state-module {module}
EQUIV_RUN = tools/eqcheck/run.sh

# tree, routing and GDS stages, pinned to eight cores
ROUTE_CPUS ?= 0-7
ROUTE_RUN = taskset -c $(ROUTE_CPUS) $(LAYOUT_RUN)
export ROUTE_TOOL_SETTINGS := tools/route_settings.tcl
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) taskset -c $(ROUTE_CPUS) $(KLAYOUT) -n sg13g2 -zz
