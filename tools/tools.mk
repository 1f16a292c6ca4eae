# Tools and their command lines

# Synthesis
# $(call synthesize,FOLDER,SDC,SOURCES,DEFINES), with the design file's macros in DPD_MACROS
SYNTH_EXE := gatesyn
synthesize = DPD_DEFINES="$(4)" DPD_MACROS="$(MACROS)" $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3)

# Place and route, which the ORFS flow runs as its OPENROAD_EXE
PNR_EXE := /usr/local/bin/laypnr

# Hook before global placement, with the router's own power pricing
PNR_PLACE_TCL := $(abspath tools/place_power.tcl)

# Bound on the clock tree's skew, as the tree builder takes it
# $(call pnr_cts_skew,PS)
pnr_cts_skew = -max_skew $(1)

# Simulation
# $(call simulate,TOP,TIMESCALE,CELL_MODELS,SOURCES,PLUSARGS,DEFINES)
SIM_EXE := poppy
simulate = $(SIM_EXE) sim --threads 4 --timescale $(2) --top $(1) $(addprefix -v ,$(3)) $(addprefix -D ,$(6)) $(4) $(5)

# Equivalence of the synthesized netlist with the RTL
# $(call equiv_prepare,FOLDER,TOP,CLOCK,NETLIST,SYNTH_FOLDER,HELD_INPUT=VALUE,REMOVED_OUTPUT,SOURCES,DEFINES)
# eqcheck refuses a path through a link and inputs in its own folder, so the job runs in the real folder with
# its inputs one level below.
EQUIV_EXE := eqcheck
equiv_prepare = python3 tools/equivalence_job.py $(1) --top $(2) --clock $(3) --netlist $(4) \
	--stages $(5)/stages --liberty $(5)/liberty.txt --hold $(6) --remove-port $(7) $(addprefix --define ,$(9)) $(8)
equiv_run = cd -P $(1) && $(EQUIV_EXE) --config job.yaml
