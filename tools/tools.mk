# Tool settings of the nrx flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
VIEW_TOOL := openroad

# Scan needs a twin for every flop, and the platform bars the thin cells. The full adder cell is barred too: its
# carry chains left the parser's per-offset sums 30 ps further from 1.0 ns after placement.
export DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* \
  SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7_75t_*

# synthesis: netlist, stages, constraints, sources
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# The router's own options to the tree builder: slew and skew bounds from the flow's settings, and a balance that
# leaves the data paths alone, since skew spent on them made the latest branch later and every other with it.
export CTS_OPTIONS := -no_timing -max_slew $$clock_max_slew -max_skew $$clock_max_skew

# the router's own commands behind the flow's steps on the routed layout
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# layout steps run one script each and exit
PNR = $(PNR_TOOL) -exit -no_splash
VIEW = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash

# pictures: highlights need the window, which runs offscreen and is ended by the script or the time-out
PICTURE = QT_QPA_PLATFORM=offscreen timeout 900 $(VIEW_TOOL) -gui -no_splash

# equivalence: netlist, synthesis stages, work folder, sources
EQUIV = tools/eqcheck.sh

# log scan of a layout step: fails on constraints that matched nothing
LOG_CHECK = tools/check_log.sh
include tools/xprop.mk

# scan shift simulation of the placed netlist: the team simulator's Verilator-compatible front end
SCAN_SIM := poppy verilate
