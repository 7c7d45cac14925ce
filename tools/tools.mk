# synthesis, layout and equivalence tools
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
EQUIV_TOOL ?= eqcheck
THREADS ?= 8

# synthesis: OUT_DIR NUM_TAPS SDC SOURCES..
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# word-level reference of the RTL for equivalence, scan outputs left off
REFERENCE = $(SYNTH_TOOL) ref --top edch_sic --remove-port scan_out --threads $(THREADS)

# the layout flow on the layout tool, and a session of it for own scripts
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS)
LAYOUT_SHELL = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)

# equivalence job, run in its own folder
EQUIVALENCE = $(EQUIV_TOOL) --config
EQUIVALENCE_JOB = tools/eqcheck.yaml

# overflow of the router's global route, from its log; cases of its own
OVERFLOW_CHECK = awk -v allowed_edges=$(GRT_ALLOWED_EDGES) -f tools/overflow.awk
OVERFLOW_CASES = tools/cases/overflow_*.log

# one module of the late change, mapped on its own: OUT_DIR TOP SDC SOURCES..
SYNTHESIZE_CHANGE = $(SYNTH_TOOL) tools/synth_change.tcl

# register names as synthesis writes them: RTL name to cell name in a netlist,
# $(call REGISTER_CELL,RTL_NAME,NETLIST), and the reverse for layout scripts
REGISTER_CELL = grep -o -m 1 '$(subst .,\.,$(1))\$$_[A-Z_]*' $(2)
REGISTER_NAMES = $(abspath tools/register_names.tcl)

# the cell kind that synthesis appends to a register's RTL name, as a regular
# expression for the power reports (budget[3]$_DFFE_PP_)
REGISTER_SUFFIX = \$$_[A-Z0-9_]+$$

# the simulator for the hold share of register groups, with the bench's options
HOLD_SHARE_SIM = poppy verilate

# the cell kinds of a register with a load enable, as a regular expression
REGISTER_ENABLE = \$$_DFFE_

# a metal-only change mapped into the spare pool's cell types alone:
# OUT_DIR TOP SDC SOURCES..
SYNTHESIZE_SPARES = $(SYNTH_TOOL) tools/synth_spares.tcl
